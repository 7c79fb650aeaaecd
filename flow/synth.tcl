# Synthesis

yosys -import
source flow/settings/common.tcl
source flow/settings/synth.tcl
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/lib $build_dir/reports

# Unpack run-time copies of the slow-corner Liberty for ABC
set cell_libs {}
foreach vt $synth_vts {
    set flavour [dict get {L LVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE INVBUF SEQ} {
        set source [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${timing_corner}_nldm_2*.lib*]
        set copy $build_dir/lib/[file rootname [file tail [string map {.gz {}} $source]]].lib
        exec gzip -dcf $source > $copy
        lappend cell_libs $copy
    }
}
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_LVT*]

# Read cells and the macro as black boxes
foreach lib $cell_libs {
    read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# Read and elaborate the RTL
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# Keep the replicated fill-notice registers apart, which merging would undo
yosys proc

# Map arrays of registers to flops at once, so that each flop keeps its word and bit in its
# name. Left to the memory passes, an array that is read whole becomes one wide word.
memory_collect
memory_map
yosys setattr -set keep 1 w:*fill_copy* %ci1 {t:$*dff*} %i

# Keep every macro, whether or not its outputs are read yet
setattr -set keep 1 */t:$macro_name

# Flatten and run the generic passes with fast carry chains
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops, then logic against the clock period
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $build_dir/lib/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $clock_period -constr $build_dir/lib/abc.constr

# Tie constants and buffer feedthroughs
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# Check and write the netlist
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
