.. ============================================================================
.. interface.rst : ports, streams, registers and resets of edf
.. ============================================================================

==========================================
Zakopane-EDF interface
==========================================

.. sectnum::

The block ``edf`` fuses a z-stack of two to four focal planes of one colour
channel into one extended-depth-of-field strip and a height map. It has three
valid/ready streams on the south edge, an APB slave on the north edge, and
scan ports. This document gives everything that is seen at the ports and in
the registers, with the outcome wherever two requests can meet.

Ports
=====

All ports are listed in the following table. Directions are seen from the
block.

=============== ===== ====== ====== ================================================
Port            Dir   Width  Clock  Function
=============== ===== ====== ====== ================================================
clk             in    1      --     core clock, 120 MHz
rst_n           in    1      --     core reset, active low, asynchronous
pclk            in    1      --     APB clock, 50 MHz, asynchronous to clk
prst_n          in    1      --     APB reset, active low, asynchronous
apb_psel        in    1      pclk   APB select
apb_penable     in    1      pclk   APB enable
apb_pwrite      in    1      pclk   APB write
apb_paddr       in    12     pclk   APB byte address
apb_pwdata      in    32     pclk   APB write data
apb_prdata      out   32     pclk   APB read data
apb_pready      out   1      pclk   APB ready
apb_pslverr     out   1      pclk   APB error
scan_en         in    1      --     scan shift enable, also clock-gate test enable
test_mode       in    1      --     test mode, bypasses the reset synchronisers
scan_in         in    8      --     scan chain inputs
scan_out        out   8      --     scan chain outputs
in_valid        in    1      clk    input beat valid
in_ready        out   1      clk    input beat accepted
in_data         in    40     clk    four 10-bit pixels
in_plane        in    2      clk    focal plane of the beat
in_sol          in    1      clk    first beat of a row
in_eol          in    1      clk    last beat of a row
in_sos          in    1      clk    first beat of a strip
in_eos          in    1      clk    last beat of a strip
out_valid       out   1      clk    fused beat valid
out_ready       in    1      clk    fused beat accepted
out_data        out   40     clk    four fused 10-bit pixels
out_sol         out   1      clk    first beat of a fused row
out_eol         out   1      clk    last beat of a fused row
out_sos         out   1      clk    first beat of a fused strip
out_eos         out   1      clk    last beat of a fused strip
map_valid       out   1      clk    height-map beat valid
map_ready       in    1      clk    height-map beat accepted
map_data        out   8      clk    four 2-bit plane indices
map_sol         out   1      clk    first beat of a map row
map_eol         out   1      clk    last beat of a map row
map_sos         out   1      clk    first beat of a strip's map
map_eos         out   1      clk    last beat of a strip's map
=============== ===== ====== ====== ================================================

Streams
=======

Handshake
---------

A beat is transferred on a rising edge of ``clk`` where both valid and ready
are 1. The sender never waits for ready before it asserts valid, and keeps
valid, data and markers unchanged until the beat is transferred. The block
follows these rules on ``out_*`` and ``map_*`` and expects them on ``in_*``.
``in_ready`` may rise and fall in any cycle.

Pixel input
-----------

A strip is 96 pixels wide and ``H`` rows high, where ``H`` is a multiple of
4 from 8 to 65532. Its ``N`` focal planes (``N`` from 2 to 4, set in
``CONFIG.PLANES``) arrive row-interleaved: row 0 of plane 0, row 0 of plane
1, up to row 0 of plane ``N-1``, then row 1 of plane 0, and so on. Each row
is 24 beats. Pixel ``i`` of a beat (``i`` = 0 to 3, left to right) is
``in_data[10*i+9:10*i]``, an unsigned 10-bit value, so beat ``b`` of a row
carries columns ``4*b`` to ``4*b+3``.

The markers of a well-formed strip are set as follows.

======== ===========================================================
Marker   Set on
======== ===========================================================
in_plane every beat, the plane of its row
in_sol   beat 0 of every row
in_eol   beat 23 of every row
in_sos   beat 0 of row 0 of plane 0
in_eos   beat 23 of row ``H-1`` of plane ``N-1``, with ``H`` as above
======== ===========================================================

The input sequencer counts beats, rows and planes itself and checks each
marker against its count. A mismatch sets the strip's marker error, which is
reported in ``STATUS.MARKER_ERR`` when the strip ends. The beat is accepted
and its pixels are stored at the position that the count gives, so a bad
marker never shifts the data. The recovery rules are:

* ``in_plane`` that differs from the count is ignored.
* ``in_sol`` or ``in_eol`` at the wrong beat is ignored.
* ``in_sos`` anywhere but the first beat of a strip is ignored. A strip whose
  first beat lacks ``in_sos`` is processed as if it were set.
* ``in_eos`` ends the strip only on beat 23 of the last plane of a row whose
  row count is a multiple of 4 and at least 8. Elsewhere it is ignored. A
  strip whose last row arrives without ``in_eos`` simply continues.

Fused pixel output
------------------

The fused strip has the same size as its input planes. Each fused row is 24
beats with pixels packed as on the input. ``out_sol`` and ``out_eol`` mark
beats 0 and 23 of each row, ``out_sos`` beat 0 of row 0 and ``out_eos`` beat
23 of row ``H-1``. The fused rows of one strip leave in row order, and the
strips leave in the order that they arrived.

Height map output
-----------------

The height map has one 2-bit plane index for each 4 x 4 pixel block, so a
strip of ``H`` rows gives ``H/4`` map rows of 24 entries. Each map row is 6
beats. Entry ``i`` of a beat (``i`` = 0 to 3) is ``map_data[2*i+1:2*i]``, so
beat ``b`` covers pixel columns ``16*b`` to ``16*b+15``. ``map_sol``,
``map_eol``, ``map_sos`` and ``map_eos`` mark beats 0 and 5 of each map row
and the first and last beat of the strip's map. The map stream is
independent of the fused pixel stream. Back-pressure on either output stalls
the block, so the other output also stops in time.

Throughput
----------

The block works in frames of 192 cycles (``384/LANES`` at ``LANES`` = 2),
and each frame takes one strip row of every plane and gives one fused row.
With four planes it therefore accepts 96 beats and sends 24 fused beats
every 192 cycles in steady state, and one map row of 6 beats every fourth
frame. With fewer planes the row rate is the same and the missing planes'
slots stay idle. The pixel input, the fused output and the map output each
carry beats in at most half of a row's cycles.

The row rate of 192 cycles holds while the source and the consumers keep
within the limits in the following table. Outside them a frame can wait as
a whole, which costs 192 cycles, and no data is lost.

=============================== =============================================
Stream                          Limit for 192 cycles a row
=============================== =============================================
pixel input                     at most 12 cycles with ``in_valid`` low
                                between any beat and the 24th beat after it,
                                strip boundaries included
fused pixel output              ``out_ready`` high for 120 consecutive cycles
                                in every 192, from any period boundary
height-map output               ``map_ready`` high for the 6 beats of a map
                                row before the next map row is due, four
                                frames later
=============================== =============================================

A strip starts in a frame whose number is a multiple of 4. Back-to-back
strips, whose first beat follows the previous strip's last beat within 29
cycles, start with no gap. A strip that arrives later waits at most 768
cycles for its start frame. Its first fused beat is presented (``out_valid``
1) 5,968 to 6,735 cycles after its first input beat is accepted. The last rows of a strip leave while the
next strip's first rows arrive, so the source must keep sending a strip
once it has started. When no further strip arrives, the block runs its
frames without input and the last rows leave as well.

Pin order
=========

The pixel streams are on the south edge in the frame-buffer controller's
order, which interleaves the outgoing data bits among the incoming ones. The
list below runs from west to east.

#. ``in_valid``, ``in_ready``, ``in_plane[0]``, ``in_plane[1]``, ``in_sol``,
   ``in_eol``, ``in_sos``, ``in_eos``
#. for ``i`` from 0 to 39: ``in_data[i]``, ``out_data[i]``
#. ``out_valid``, ``out_ready``, ``out_sol``, ``out_eol``, ``out_sos``,
   ``out_eos``
#. ``map_valid``, ``map_ready``, ``map_data[0]`` to ``map_data[7]``,
   ``map_sol``, ``map_eol``, ``map_sos``, ``map_eos``

The north edge holds, from west to east: ``scan_in[0]`` to ``scan_in[7]``,
``scan_en``, ``test_mode``, ``prst_n``, ``pclk``, the APB ports in the order
of the port table with buses from bit 0 upwards, ``clk``, ``rst_n`` and
``scan_out[0]`` to ``scan_out[7]``.

Port timing
===========

Port delays are counted from the mean arrival of the clock at the block's
port registers. Every input is driven by an ``sg13g2_buf_4`` and every output
drives 10 fF. The budgets are given in the following table. They hold in both
modes, with the shift-mode clock periods of 40 ns.

=============================== ====== ========== ========== ===========
Ports                           Clock  Input max  Output max Minimum
=============================== ====== ========== ========== ===========
in_*, out_ready, map_ready      clk    3.0 ns     --         0 ns
in_ready, out_*, map_*          clk    --         3.3 ns     0 ns
apb_*                           pclk   9.0 ns     9.0 ns     0 ns
scan_in[6:0], scan_out[6:0]     clk    3.0 ns     3.3 ns     0 ns
scan_in[7], scan_out[7]         pclk   3.0 ns     3.3 ns     0 ns
=============================== ====== ========== ========== ===========

Clocks and resets
=================

The two clocks are asynchronous. ``prst_n`` asserts asynchronously.
``rst_n`` is taken through a two-flop synchroniser in the ``clk`` domain for
both edges, so the core is cleared at the second or third ``clk`` edge after
``rst_n`` falls and no core register changes between ``clk`` edges. Each
reset is released through its synchroniser, so its effect ends two edges of
its clock after the port rises. The report sender, which holds strip reports
for the APB side, is cleared only while both resets are low. In
``test_mode`` the synchronisers are bypassed and the reset ports act
directly and asynchronously.

The minimum lengths are given in the following table. They assume that both
clocks run during the reset. ``rst_n`` clears the core only at ``clk``
edges, so ``clk`` must run for 4 periods while it is low.

================= ===================== ====================================
Reset             Minimum low time      What it must clear
================= ===================== ====================================
``rst_n`` alone   4 ``clk`` periods     core pipeline and core side of both
                                        crossings
``prst_n`` alone  4 ``pclk`` periods    APB registers, and a core capture
                                        of the configuration already under way
both together     4 ``pclk`` periods    everything
================= ===================== ====================================

What the ports do during and after each reset is given below.

* From the edge at which the core is cleared until it is released,
  ``in_ready``, ``out_valid`` and ``map_valid`` are 0. Beats transferred
  before that edge are taken as usual. Beats in flight and strips in
  progress are lost. The APB side stays usable. After ``rst_n`` rises,
  ``in_ready`` stays 0 until the core has received a configuration from the
  APB side, which takes at most 16 ``pclk`` periods from the later of the
  rising edges of ``rst_n`` and ``prst_n``. The next beat accepted is taken
  as the first beat of a strip.
* During ``prst_n`` low, ``apb_pready`` is 0, so no APB transfer completes,
  and ``apb_prdata`` and ``apb_pslverr`` are 0. ``apb_pready`` rises at the
  third ``pclk`` edge after ``prst_n`` rises, and at the first in
  ``test_mode``. The core keeps running with the configuration that it last
  received. All registers return to their reset values. After ``prst_n``
  rises, the configuration held by the core is not replaced until
  ``CONFIG`` has been sent again (``CONFIG.APPLIED`` shows when).
* A strip end that the core reports while ``prst_n`` is low is reported
  once ``prst_n`` is high again. A report taken fewer than 3 ``clk`` periods
  before ``prst_n`` falls may be reported once more after it. A strip whose
  last beats were transferred is reported, also when ``rst_n`` falls in the
  next cycle. No strip that did not end is ever reported, and ``rst_n``
  alone never clears a report that is waiting.

Registers
=========

Registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is ignored.
Every transfer completes with ``apb_pready`` = 1 in its access phase, so the
slave has no wait states. A read returns each register as it was in the
transfer's setup phase. A write takes effect at the edge that completes the
transfer. Bits not listed read 0 and ignore writes.

The register map is given in the following table.

======= ========= ====== ===================================================
Address Name      Access Content
======= ========= ====== ===================================================
0x000   ID        RO     0x4544_4631
0x004   CONFIG    RW     [2:0] PLANES, reset 4; [10:8] APPLIED (RO)
0x008   STATUS    W1C    [0] STRIP_DONE, [1] MARKER_ERR, [2] CLIP (ECO 2),
                         [3] CONFIG_ERR
0x00C   STRIPS    RO     [15:0] strips reported since the APB reset
0x010   LAST      RO     [15:0] rows, [18:16] planes of the last strip
======= ========= ====== ===================================================

A transfer to any other address completes with ``apb_pslverr`` = 1, reads 0
and changes nothing.

CONFIG
------

``PLANES`` is the number of focal planes of the strips that start after it
has reached the core. A write of a value from 2 to 4 is stored. A write of
any other value leaves ``PLANES`` unchanged and sets ``STATUS.CONFIG_ERR``.
The APB side sends ``PLANES`` to the core continuously, one transfer after
another. ``APPLIED`` is the value of ``PLANES`` in the last transfer that the
core acknowledged, and reads 0 until the first acknowledge after an APB
reset. A strip uses the value that the core holds when the strip's first
beat is accepted, and keeps it to its end even if ``PLANES`` changes
meanwhile. Software that changes ``PLANES`` waits until ``APPLIED`` equals
it before it sends the next strip. ``APPLIED`` equals a written ``PLANES``
within 20 ``pclk`` periods while ``rst_n`` is high.

STATUS
------

``STRIP_DONE`` is set when a strip has left the block completely, that is
when the last beats of both its fused pixels and its map have been
transferred. ``STRIP_DONE``, ``STRIPS`` and ``LAST`` show a strip within 20
``pclk`` periods of its last beat, or of ``prst_n`` rising if it ended
during the APB reset. ``MARKER_ERR`` is set with it when the strip had a
marker error. ``CONFIG_ERR`` is set by a bad ``CONFIG`` write. Writing 1 to a bit
clears it, and writing 0 leaves it unchanged. When a clear and a set of the
same bit fall in one ``pclk`` cycle, the bit stays set.

In the base revision and in ECO 1, ``CLIP`` is reserved. It reads 0, and
writes to it have no effect. In ECO 2 it is a sticky flag of saturated
pixels, set with ``STRIP_DONE`` when the strip was clipped as the
Zakopane-EDF specification defines it (section Clip flag). Its rules are
the following.

* It is set in the same ``pclk`` cycle as ``STRIP_DONE``, in which
  ``STRIPS`` and ``LAST`` also change. No read shows it set by a strip
  before that strip's ``STRIP_DONE``.
* A strip that was not clipped leaves it as it was.
* When several strips arrive together in one report, it is set if any of
  them was clipped, even if the newest was not.
* Writing 1 to bit 2 clears it, and writing 0 leaves it. When the clear
  falls in the ``pclk`` cycle of a set, it stays set.
* ``prst_n`` clears it with the other registers. A report that arrives
  after ``prst_n`` rises, including one reported again (section Clocks and
  resets), sets it when its strips were clipped.
* ``rst_n`` alone neither sets nor clears it. A report that is waiting in
  the crossing keeps its clip flag. A strip whose last beats were not
  transferred before the core reset took effect sets neither
  ``STRIP_DONE`` nor ``CLIP``.

STRIPS and LAST
---------------

``STRIPS`` counts strip ends, modulo 65536. ``LAST`` gives the height and
plane count of the most recent one. When several strips end while one
report is crossing to the APB side, they arrive together: ``STRIPS`` then
grows by their number and ``LAST`` gives the newest.

Crossings
=========

The configuration crosses from ``pclk`` to ``clk`` and the strip reports
from ``clk`` to ``pclk``, each by a four-phase request and acknowledge
handshake with two-flop synchronisers. The data of a transfer are held
stable in the sender's registers from before the request rises until the
acknowledge has fallen, and the receiver takes them while it sees the request
high and its own acknowledge low.

On the configuration path, the shadow registers that hold the data are not
cleared by ``prst_n``. Their load enable is a register that ``prst_n`` only
clears, so the reset can stop a load but never start one. After ``prst_n``
rises, the APB side loads them again only once it has seen the acknowledge
from the core low for two ``pclk`` cycles, so a core capture already under
way always reads stable data.

A report carries the number of strips that it covers, modulo 65536 like
``STRIPS``, the rows and planes of the newest, and the OR of their marker
errors and of their clip flags. A report is sent whenever a strip has ended
since the last one, also when its count has wrapped to 0.
The clip flag is 0 in the base revision and in ECO 1.

On the report path, the core's request, its held report and the reports that
gather while one is waiting are cleared only when ``rst_n`` and ``prst_n``
are low together. The strip ends and their data come from core registers,
which change only at ``clk`` edges also when ``rst_n`` falls, so a report is
never formed from a register in the middle of its reset. The APB side leaves reset with its acknowledge low, so a
request that is still high is taken as a new report.
