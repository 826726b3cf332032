// ============================================================================
// edf_frame_timer.v : free-running frame count, optionally ahead
// ============================================================================

// The count runs freely from the core reset and nothing else loads it, so a
// copy built with LEAD = n holds in every cycle the value that the frame
// counter will hold n cycles later. Units keep such copies next to their own
// logic and register their slot decodes from them.
module edf_frame_timer #(
    parameter LEAD = 0
) (
    input  wire       clk,
    input  wire       reset_n,

    output reg  [7:0] frame_cycle,
    output reg  [2:0] frame_period,
    output reg  [1:0] frame_turn,
    output reg  [2:0] frame_iota,
    output reg        frame_last
);

    localparam integer START = LEAD % 192;

    localparam [7:0] START_CYCLE  = START;
    localparam [2:0] START_PERIOD = START / 24;
    localparam [1:0] START_TURN   = (START % 24) / 6;
    localparam [2:0] START_IOTA   = START % 6;
    localparam       START_LAST   = START == 191;

    localparam [7:0] LAST_BUT_ONE = 8'd190;
    localparam [2:0] LAST_IOTA    = 3'd5;
    localparam [1:0] LAST_TURN    = 2'd3;

    wire iota_wrap = frame_iota == LAST_IOTA;
    wire turn_wrap = iota_wrap && (frame_turn == LAST_TURN);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_cycle  <= START_CYCLE;
            frame_period <= START_PERIOD;
            frame_turn   <= START_TURN;
            frame_iota   <= START_IOTA;
            frame_last   <= START_LAST;
        end else begin
            if (frame_last) begin
                frame_cycle <= 8'd0;
            end else begin
                frame_cycle <= frame_cycle + 8'd1;
            end
            frame_last <= frame_cycle == LAST_BUT_ONE;
            if (iota_wrap) begin
                frame_iota <= 3'd0;
            end else begin
                frame_iota <= frame_iota + 3'd1;
            end
            if (iota_wrap) begin
                frame_turn <= frame_turn + 2'd1;
            end
            if (frame_last) begin
                frame_period <= 3'd0;
            end else if (turn_wrap) begin
                frame_period <= frame_period + 3'd1;
            end
        end
    end

endmodule
