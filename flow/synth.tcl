# Synthesis of vle with Yosys and read_slang
yosys -import
source flow/settings.tcl

set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set num_pipes $::env(NUM_PIPES)
set rtl_files $::env(RTL_FILES)

# Cell views, macros as black boxes
foreach lib $liberty(ss) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $macro_liberty {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The RTL's behavioural clock gate is replaced by flow/vle_clock_gate.v
read_slang -D SYNTHESIS --ignore-assertions --top $design -G NUM_PIPES=$num_pipes \
    {*}$rtl_files flow/vle_clock_gate.v
setattr -unset init
hierarchy -check -top $design

# Generic synthesis: the steps of synth without fsm and abc. Every opt keeps don't-care values, so that registers
# that load the same value stay apart instead of merging, because the equivalence check pairs each RTL register
# with the flop of its own name. State registers keep their RTL encoding for the same reason.
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc

# The don't-care values kept above also keep registers that never leave their reset value. They go here, and
# then the registers that copy them, until none is left.
set flop_count 0
while 1 {
    opt_dff
    opt_expr
    opt_clean
    set previous_count $flop_count
    set flop_count [tee -q -s result.string select -count {t:$_*DFF*}]
    if {$flop_count eq $previous_count} {
        break
    }
}
stat
check

# Registers take the names of the nets they drive. read_slang gives one flat module, so flatten finds nothing.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -purge -keepdc

# Flops: plain rising-edge flops with a scan twin, asynchronous ones only in the reset synchronizers
set dont_use_args {}
foreach pattern $dont_use_synthesis {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty_ss {*}$dont_use_args
opt
setundef -zero

# Logic on three threshold voltages against the core period
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $logic_liberty_ss {
    lappend liberty_args -liberty $lib
}
abc -script flow/abc.script -D $core_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf {*}$buffer_cell A Y
opt_clean -purge

# Checks and reports
check -assert -mapped
set all_liberty [concat $liberty(ss) $macro_liberty]
set stat_args {}
foreach lib $all_liberty {
    lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

# Cells by type and threshold voltage; SLVT stays within its share
source flow/cell_report.tcl
set counts [dict create]
set channel [open $report_dir/synth_stat.txt r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count master] && [regexp {_ASAP7_75t_|^fake} $master]} {
        dict set counts $master $count
    }
}
close $channel
lassign [write_cell_report $counts $report_dir/synth_cells.txt "Cells after synthesis, NUM_PIPES $num_pipes"] \
    total standard slvt_share
puts "cells $total, SLVT share [format %.1f [expr {100.0 * $slvt_share}]]%"
if {$slvt_share > $slvt_share_bound} {
    error "SLVT share [format %.3f $slvt_share] is over $slvt_share_bound"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
