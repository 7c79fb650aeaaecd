# Replay age order, on the replay queue alone

source mutate.tcl
set check [lindex $argv 0]
set bank [lindex $argv 1]
set fault [lindex $argv 2]
set replay vlu_replay.sv

if {$check ne "order" && $check ne "select"} {
  error "age_order: unknown check $check"
}
if {$bank ne "0" && $bank ne "1"} {
  error "age_order: unknown bank $bank"
}

# Plant the fault of a failing task
switch $fault {
  "" {}
  stale_pair {
    # A claim of entry 1 leaves its pair with entry 0 as it is
    mutate vlu_replay.sv fault_replay.sv \
      "= claim_onehot\[j\] | (older\[pair_index(i, j)\]" \
      "= (claim_onehot\[j\] & ~(i == 0 && j == 1)) | (older\[pair_index(i, j)\]"
    set replay fault_replay.sv
  }
  no_reset {
    # The age clock gate drops the core reset
    mutate vlu_replay.sv fault_replay.sv \
      "assign age_enable = claim_here\[k\] | core_reset;" \
      "assign age_enable = claim_here\[k\];"
    set replay fault_replay.sv
  }
  one_sided {
    # The lower-index form of older_than loses its negation
    mutate vlu_replay.sv fault_replay.sv \
      "assign older_than\[j\] = ~older\[pair_index(i, j)\];" \
      "assign older_than\[j\] = older\[pair_index(i, j)\];"
    set replay fault_replay.sv
  }
  blind_select {
    # The select ignores whether the older entries are ready
    mutate vlu_replay.sv fault_replay.sv \
      "assign select\[i\] = ready_now\[i\] & ~|(ready_now & older_than);" \
      "assign select\[i\] = ready_now\[i\] & ~|older_than;"
    set replay fault_replay.sv
  }
  default {
    error "age_order: unknown fault $fault"
  }
}

# Read the replay queue and the harness
yosys read_slang --top vlu_replay icg_model.sv fakeregfile_64x64.sv vlu_clock_gate.sv vlu_sram_64x64.sv $replay
yosys read_verilog -formal -sv age_$check.sv
yosys hierarchy -top age_${check}_replay
yosys proc
yosys flatten

# Tie the taps to the nets of the bank right after flattening, before opt_clean merges the names
set prefix "u_replay.g_bank\[$bank\]"
for {set i 0} {$i < 64} {incr i} {
  yosys connect -nounset -set "older_than_tap\[[expr {64*$i+63}]:[expr {64*$i}]\]" "$prefix.g_select\[$i\].older_than"
}

# Take the bank's ready bits from a free input, which the select harness holds still
if {$check eq "select"} {
  yosys connect -nounset -set select_tap "$prefix.select"
  yosys connect -nounset -set ready_now_tap "$prefix.ready_now"
  yosys connect -nounset -set read_index_tap "$prefix.u_sram_lo.raddr"
  yosys cutpoint "w:$prefix.ready_now"
}

# Turn the age clock gate into an enable on the matrix flops, which keep no initial value
yosys opt_clean
yosys memory_map
yosys formalff -declockgate
yosys opt_clean

# Stop on any net left without a driver
yosys tee -q -o undriven.log check
set file [open undriven.log r]
set undriven [lsearch -all -inline [split [read $file] "\n"] "*has no driver*"]
close $file
if {[llength $undriven] > 0} {
  error "age_order: [llength $undriven] nets without a driver, first [lindex $undriven 0]"
}
puts "age_order: every tap is driven"

yosys stat
