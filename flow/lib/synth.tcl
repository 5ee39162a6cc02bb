# Logic synthesis

yosys -import
source flow/lib/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# read cell and macro libraries
read_liberty -lib $cell_lib(slow)
foreach macro $macros {
  read_liberty -lib [sram_lib $macro slow]
}

# read the RTL
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Clear the parameters that the front end leaves on hard-block instances,
# because the timer's netlist reader takes none on a cell.
foreach block $hard_blocks {
  set cell_text [tee -q -s result.string dump t:$block]
  set unset_args {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cell_text] {
    lappend unset_args -unset $name
  }
  if {[llength $unset_args] > 0} {
    setparam {*}$unset_args t:$block
  }
}

# generic flat synthesis
synth -top $design -flatten -noabc
opt -purge

# name flops after their registers
yosys rename -wire -suffix _reg {t:$_*DFF*}

# map flops at slow corner
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# map logic
abc -script flow/lib/abc_$abc_script.script -liberty $cell_lib(slow) {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# tie constants, split feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# count cells without buffers
set stat_libs [list -liberty $cell_lib(slow)]
foreach macro $macros {
  lappend stat_libs -liberty [sram_lib $macro slow]
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $out/reports/synth_stat_unbuffered.txt stat {*}$stat_libs t:* t:sg13g2_buf_* %d
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_df*]]
set gates [llength [tee -q -s result.string select -list t:$clock_gate_cell]]

# write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
puts "synth: $design written with $buffers buffers, $flops flops and $gates clock gates"
