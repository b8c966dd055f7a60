yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)

# LIBRARIES
foreach lib [concat $::env(LIBERTY_SS) $::env(MACRO_LIBERTY)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $::env(LIBERTY_SS) {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
} else {
  set blackboxes {}
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# slang leaves init attributes that the mapper must not see.
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The kit's full-adder map is not used, since ABC's own mapping of adders is faster at the
# slow corner.
synth -top $design -flatten -noabc
opt -purge

# Flops are named after the register bit they hold, so that equivalence matches them by name.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt_clean

# CELL MAPPING
dfflibmap -liberty $::env(DFF_LIBERTY) {*}$dont_use_args
opt

setundef -zero

set constraints [file join $build abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# ABC picks among all three Vt flavours for the clock period.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o [file join $build 1_synth.check] check
check -assert -mapped
tee -o [file join $build 1_synth.stat] stat {*}$liberty_args

set total [llength [tee -q -s result.string select -list -module $design c:*]]
set flops [llength [tee -q -s result.string select -list -module $design t:DFF* t:SDF*]]
set gates [llength [tee -q -s result.string select -list -module $design t:*ASAP7_75t_L t:*ASAP7_75t_R t:*ASAP7_75t_SL]]
set slvt [llength [tee -q -s result.string select -list -module $design t:*ASAP7_75t_SL]]
set macros [expr {$total - $gates}]
set file [open [file join $build 1_synth.cells] w]
puts $file [format "cells %d" $total]
puts $file [format "standard_cells %d" $gates]
puts $file [format "macros %d" $macros]
puts $file [format "flops %d" $flops]
puts $file [format "slvt %d" $slvt]
puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / $gates}]]
close $file

if {100 * $slvt > 28 * $gates} {
  error "SLVT cells are [expr {100 * $slvt / $gates}]% of the standard cells, above the 28% allowed"
}

# Yosys keeps the parameters of black-box instances, which OpenROAD's netlist reader rejects
# (STA-0171). The partitions are hardened with their defaults, so the values go.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
