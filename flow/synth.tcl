# Synthesis of one level to ASAP7 cells at the slow corner

yosys -import
source flow/kit.tcl

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set period_ps $::env(SYNTH_PERIOD_PS)

# ABC reads no compressed Liberty, so the slow views are unpacked under build/
set kit_dir build/flow/kit
file mkdir $kit_dir
set liberty_args {}
foreach lib [kit_libs slow] {
  if {[file extension $lib] eq ".gz"} {
    set plain $kit_dir/[file rootname [file tail $lib]]
    if {![file exists $plain]} {
      exec gunzip -c $lib > $plain.[pid]
      file rename -force $plain.[pid] $plain
    }
    set lib $plain
  }
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# Elaboration
set slang_args [list --top $level --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Each way has a reset register of its own, placed by the way it drives
# (doc/plan.rst). Equal registers would merge into one flop for the whole die.
yosys proc
setattr -set keep 1 w:way_reset_n %ci1 {t:$dff} %i

# Blackboxed instances come out of read_slang with the loop variables of the
# module's generate blocks as parameters, which the block's views do not have
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
    if {![string match *parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

# Generic synthesis, without the stock adder cells
synth -flatten -top $level -noabc

# Flops keep the names of the registers they implement
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Flops map to DFFHQN of the first Vt, which has a scan twin
set first_vt [lindex $vt_tags 0]
set seq_lib [lsearch -inline [kit_libs slow] *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
set constraints $stage_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $handle "set_load 3.898"
close $handle
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -D $period_ps -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y

tee -o $stage_dir/reports/synth_check.txt check -assert -mapped
tee -o $stage_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $stage_dir/1_synth.v.tmp
file rename -force $stage_dir/1_synth.v.tmp $stage_dir/1_synth.v
