# Timing model of one corner

# Load this corner alone. With several corners in one session, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set lib_corners [list $corner]
source flow/platform.tcl
set views $build_dir/views
set top $design

# Link the hand-off netlist rather than the database, whose supply pins would enter the model
# as signal inputs
read_verilog $views/$top.v
link_design $top

read_spef $views/${top}_$corner.spef
report_step "parasitics"

# Drop the port drivers from the functional constraints. The model would otherwise count the
# driver of the clock port into every arc, and the chip brings its own drivers.
set model_sdc $build_dir/${top}_func_model_$corner.sdc
set source [open $views/${top}_func.sdc]
set sink [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $sink $line
}
close $source
close $sink
set inputs [llength [all_inputs]]
if {$dropped != $inputs} {
    error "dropped $dropped drivers from $views/${top}_func.sdc, expected one for each of $inputs inputs"
}
puts "Dropped $dropped port drivers into $model_sdc"

read_sdc $model_sdc
report_step "constraints"

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
report_step "timing model"
