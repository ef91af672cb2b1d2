# KIT
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
# The cells' Liberty is the flow platform's copy, which sign-off reads. The kit's
# libs.ref copy is a later revision with the same delays but wider pin
# capacitance ranges, and timed the stages about 0.18 ns slower at the slow corner.
set cell_lib_dir $kit_dir/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set threads 8

# CORNERS
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set corner_cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set corner_sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

proc corner_libs {corner} {
  set libs [list $::cell_lib_dir/sg13g2_stdcell_[dict get $::corner_cell_suffix $corner].lib]
  foreach master $::sram_masters {
    lappend libs $::sram_dir/lib/${master}_[dict get $::corner_sram_suffix $corner].lib
  }
  return $libs
}

proc sram_lefs {} {
  set lefs {}
  foreach master $::sram_masters {
    lappend lefs $::sram_dir/lef/$master.lef
  }
  return $lefs
}

# SYNTHESIS
set synth_period_ps 7272
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set core_utilization 0.54          ;# starting target, cells and macros over the core
set core_width 1777.92             ;# 3,704 sites, fixed at the RTL freeze
set core_height 1118.88            ;# 296 rows, fixed at the RTL freeze
set core_margin 10.08              ;# die edge to core, 21 Metal2 tracks
set row_west_margin 20.16
set row_gap_min 20.16
set east_column 180.0              ;# slicer and output stage
set south_channel 70.0             ;# south row to the core's south edge
set macro_halo_pins 10.0           ;# keep-out on the pin edge
set macro_halo_sides 5.0
set site CoreSite
set row_height 3.78
set site_width 0.48
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# SPARE CELLS
# Kind, master and count of one group. Every input is tied low, and the flops'
# RESET_B high.
set spare_cells {
  flop sg13g2_sdfrbp_1 2
  nand sg13g2_nand2_1  2
  nand sg13g2_nand2_2  1
  nor  sg13g2_nor2_1   2
  nor  sg13g2_nor2_2   1
  inv  sg13g2_inv_1    1
  inv  sg13g2_inv_2    1
  mux  sg13g2_mux2_1   1
  xor  sg13g2_xor2_1   1
  buf  sg13g2_buf_2    1
}
set spare_regions {band south east west}
set spare_reach 150.0              ;# from any cell to the nearest group
set spare_group_width 22.0
set spare_tie_loads 8              ;# Liberty fanout limit
set spare_reserve_rows 8           ;# free sites beside the register file
set spare_reserve_width 60.0

# SCAN
set core_chains 8
set scan_out_buffer sg13g2_buf_2
set scan_flop_of {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# POWER GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8               ;# ten rows
set sram_metal5_pitch 15.12         ;# four rows, crosses both supply pin groups
set topmetal1_width 4.0
set topmetal1_pitch 75.6
set topmetal1_spacing 3.0          ;# VDD and VSS in pairs, both over the west strips
set topmetal1_offset 6.0

# PLACEMENT
set place_density 0.60
set place_setup_margin 0.30
set place_max_utilization 70
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# BROADCAST COPIES
set broadcast_load_limit 32
set broadcast_cluster_rounds 10
set broadcast_inverter sg13g2_inv_2
# Family and the stride between copies that hold the same value. Coefficient
# copies alternate between the real and the imaginary part.
set broadcast_families {
  j1_copy   2
  jm_copy   2
  c0_copy   2
  pass_copy 1
  hold_copy 1
}

# MACRO ROWS
# Instance pattern and master of each slot, west to east.
set north_row {
  tone_banks*0*u_bank*    RM_IHPSG13_1P_256x32_c2_bm_bist
  tone_banks*1*u_bank*    RM_IHPSG13_1P_256x32_c2_bm_bist
  u_output_buffer*        RM_IHPSG13_1P_256x48_c2_bm_bist
}
set south_row {
  channel_banks*0*u_bank* RM_IHPSG13_1P_256x48_c2_bm_bist
  u_decision_bank*        RM_IHPSG13_1P_256x16_c2_bm_bist
  channel_banks*1*u_bank* RM_IHPSG13_1P_256x48_c2_bm_bist
}
