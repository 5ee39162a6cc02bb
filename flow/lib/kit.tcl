# IHP SG13G2 kit files

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# technology and standard cells
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds

# The SRAM corners are named by the macros' own temperatures.
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Keep these out of mapping and repair. The clock gates are instantiated by
# hand, and sighold is a bus keeper.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# antenna diode, fill without decaps
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ties, clock gate, row site
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1
set site CoreSite

# SRAM views by macro name
proc sram_lef {macro} {
  return $::sram_dir/lef/$macro.lef
}

proc sram_gds {macro} {
  return $::sram_dir/gds/$macro.gds
}

proc sram_lib {macro corner} {
  return $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
}
