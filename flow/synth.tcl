yosys -import
source [file dirname [info script]]/setup.tcl

set taps $::env(TAPS)
set out $::env(SYNTH_OUT)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
file mkdir $out

# LIBRARIES
read_liberty -lib -overwrite $stdcell_lib(slow)
foreach master $macro_masters {
  read_liberty -lib [macro_view $master lib slow]
}

# RTL
set sources [lsort [glob $root_dir/rtl/*.sv]]
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design -G TAPS=$taps {*}$sources
hierarchy -check -top $design
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
# Booth multipliers, because the default array mapping left every product stage
# 0.3 to 0.6 ns slower after placement.
if {$hierarchical} {
  synth -top $design -booth -run :fine
} else {
  synth -top $design -flatten -booth -run :fine
}
# At 1.1 a parallel-prefix map may replace the default Brent-Kung carry
# network of the adders, the products' final adders among them.
set adder_map {}
if {$settings eq "1.1" && $synth_adder ne "brent-kung"} {
  set adder_map [list -extra-map +/choices/$synth_adder.v]
}
synth -top $design -run fine:check {*}$adder_map
opt -purge

# Flip-flops take the names of their registers, which the scan stitching and
# the crossing checks read.
yosys rename -wire {t:$_*DFF*}

# MAPPING
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# The ABC script maps for delay, because the default script leaves the
# products about a nanosecond slower on this kit. Release 1.0.1's script
# holds no {D}, so its -D never reached ABC, and its sizing commands read the
# Liberty's wire-load model. At 1.1 the script is passed inline, so that the
# abc command puts the delay target in place of {D} and ABC's log shows each
# command as it runs.
if {$settings eq "1.1"} {
  set script_file [open $flow_dir/abc_1.1.script]
  set commands {}
  foreach line [split [read $script_file] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
      lappend commands [string map {" " ","} $line]
    }
  }
  close $script_file
  puts "synthesis: ABC delay target $synth_delay_target_ps ps, adders $synth_adder"
  abc -script +[join $commands {;}] -liberty $stdcell_lib(slow) {*}$dont_use -D $synth_delay_target_ps -constr $out/abc.constr
} else {
  abc -script $flow_dir/abc.script -liberty $stdcell_lib(slow) {*}$dont_use -D $clk_period_ps -constr $out/abc.constr
}
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $stdcell_lib(slow)
tee -q -o $out/synth_stat.json stat -json -liberty $stdcell_lib(slow)
check -assert -mapped

if {!$hierarchical} {
  write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
}
