# ============================================================================
# settings.tcl : floorplan, grid and placement settings of edf
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilisation      0.46
set core_aspect           1.6
set utilisation_tolerance 0.01
set die_margin_x          9.60
set die_margin_y          11.34
set plane_channel         190.0
set plane_back_gap        40.0
set macro_halo            2.0
set mouth_depth           60.0
set mouth_max_density     30
set channel_band          40.0
set hub_gap_min           80.0
set south_band_min        300.0
set tie_fanout            8

# Macro slots: column, position from the top (0 to 3) and orientation
set macro_slots {
  u_mem_plane0_a  west    0  R0
  u_mem_plane0_b  west    1  MX
  u_mem_plane1_a  west    2  R0
  u_mem_plane1_b  west    3  MX
  u_mem_plane2_a  east    0  R0
  u_mem_plane2_b  east    1  MX
  u_mem_plane3_a  east    2  R0
  u_mem_plane3_b  east    3  MX
  u_mem_fused0    centre  0  R0
  u_mem_fused1    centre  3  MX
}

# ----------------------------------------------------------------------------
# Pins and tracks
# ----------------------------------------------------------------------------
set pin_layer_south       Metal4
set pin_layer_north       Metal4
set pin_width             0.20
set pin_length            1.00
set south_pin_pitch       7.20
set north_pin_pitch       2.88
set north_pin_clearance   10.0
set track_pitch_x         0.48
set track_pitch_y         0.42
set signal_layers         {Metal2 Metal5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.44
set core_strap_width      2.00
set core_strap_pitch      52.92
set core_strap_offset     24.57
set top_strap_width       2.20
set top_strap_pitch       75.60
set macro_strap_width     2.00
set macro_strap_pitch     40.00
set macro_strap_offset    15.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.50
set selector_pattern      u_select.*
set selector_spare_cells  150
set selector_padding      1
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           8
