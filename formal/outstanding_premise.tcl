# Allocation ahead of groups, on the whole unit

source mutate.tcl
set part [lindex $argv 0]
set fault [lindex $argv 1]

set rtl {vlu_agen.sv vlu_apb.sv vlu_clock_gate.sv vlu_coalesce.sv vlu_dispatch.sv vlu_extract.sv vlu_merge.sv
  vlu_probe.sv vlu_replay.sv vlu_retire.sv vlu_sram_64x64.sv vlu_sync.sv vlu_xbar.sv vlu.sv}

if {$part ne "front" && $part ne "back"} {
  error "outstanding_premise: unknown part $part"
}

# Plant the fault of a failing task: a core reset leaves one valid flop as it is
switch $fault {
  "" {}
  stale_load {
    mutate vlu_agen.sv fault_agen.sv \
      "      a1_valid   <= 1'b0;\n" \
      "      a1_valid   <= a1_valid;\n"
    set rtl [lreplace $rtl 0 0 fault_agen.sv]
  }
  parked_entry {
    mutate vlu_replay.sv fault_replay.sv \
      "        valid     <= '0;\n" \
      "        valid     <= valid;\n"
    set rtl [lreplace $rtl 8 8 fault_replay.sv]
  }
  default {
    error "outstanding_premise: unknown fault $fault"
  }
}

# Read the unit and the harness
yosys read_slang --top vlu icg_model.sv fakeregfile_64x64.sv {*}$rtl
yosys read_verilog -formal -sv outstanding_premise.sv
yosys chparam -set BACK [expr {$part eq "back"}] outstanding_premise_unit
yosys hierarchy -top outstanding_premise_unit
yosys proc
yosys flatten

# Tie the taps to the unit's nets right after flattening, before opt_clean merges the names.
# Without -nounset, connect also cuts the nets that proc made as aliases of a tap.
foreach {tap net} {
  core_reset_tap     core_reset
  alloc_valid_tap    alloc_valid
  alloc_slot_tap     alloc_slot
  capture_valid_tap  u_dispatch.capture_valid
  capture_select_tap u_dispatch.capture_select
  read_select_tap    u_dispatch.read_select
  entry_held_tap     u_dispatch.entry_held
  slot_counter_tap   u_dispatch.slot_counter
  head_slot_tap      u_dispatch.head_slot
  a1_valid_tap       u_agen.a1_valid
  a1_slot_tap        u_agen.a1_slot
  pass_valid_tap     pass_valid
  pass_slot_tap      pass_slot
  pending_tap        u_coalesce.pending
  pending_slot_tap   u_coalesce.pending_slot
  group_valid_tap    group_valid
  group_slot_tap     group_slot
  queue_valid_tap    u_probe.queue_valid
  fifo_count_tap     u_probe.fifo_count
  write_pointer_tap  u_probe.write_pointer
  read_pointer_tap   u_probe.read_pointer
  meta_valid_tap     meta_valid
  replay_valid_tap   replay_valid
  read_bank_tap      u_replay.read_bank
  read_index_tap     u_replay.read_index
  ext_valid_tap      ext_valid
  ext_slot_tap       ext_slot
  xbar_valid_tap     xbar_valid
  xbar_slot_tap      xbar_slot
} {
  yosys connect -nounset -set $tap u_vlu.$net
}

for {set k 0} {$k < 8} {incr k} {
  yosys connect -nounset -set "fifo_slot_tap\[[expr {6*$k+5}]:[expr {6*$k}]\]" "u_vlu.u_probe.g_fifo\[$k\].meta_q\[5:0\]"
  yosys connect -nounset -set "fifo_entry_tap\[[expr {7*$k+6}]:[expr {7*$k}]\]" "u_vlu.u_probe.g_fifo\[$k\].entry_q"
}

for {set b 0} {$b < 2} {incr b} {
  set bank "u_vlu.u_replay.g_bank\[$b\]"
  yosys connect -nounset -set "entry_valid_tap\[[expr {64*$b+63}]:[expr {64*$b}]\]" "$bank.valid"
  yosys connect -nounset -set "entry_ready_tap\[[expr {64*$b+63}]:[expr {64*$b}]\]" "$bank.ready"
  yosys connect -nounset -set "ready_now_tap\[[expr {64*$b+63}]:[expr {64*$b}]\]" "$bank.ready_now"
  yosys connect -nounset -set "read_address_tap\[[expr {6*$b+5}]:[expr {6*$b}]\]" "$bank.u_sram_lo.raddr"
  yosys connect -nounset -set "read_slot_tap\[[expr {6*$b+5}]:[expr {6*$b}]\]" "$bank.u_sram_lo.u_macro.rdata_out\[47:42\]"
}

# Take the configuration and retire_done from free inputs. The APB unit runs on pclk, which the
# single-clock induction cannot model. Retire reaches the rest only through retire_done, the
# count of loads in flight against the watermark, and with it free the merge buffer and retire
# drop out of the model. No check here depends on these values.
yosys cutpoint w:u_vlu.cfg_valid w:u_vlu.cfg_dsp_en w:u_vlu.cfg_wmark_loads w:u_vlu.cfg_wmark_replay \
  w:u_vlu.retire_done

# Take the replay read index of each bank from a free input, which the harness keeps on a ready
# entry, so that the age matrices and the selects drop out of the model
yosys cutpoint w:u_vlu.u_replay.bank_read_index

# Map the macros and register arrays to flops, then turn the clock gates into enables. The
# arrays come first because formalff rewrites flops only, and the lane offsets of vlu_agen sit on
# a gated clock.
yosys opt_clean
yosys memory_map
yosys formalff -declockgate
yosys opt_clean

# Tie the taps of the request queue and of the replay rows, which exist only as flops
for {set i 0} {$i < 3} {incr i} {
  yosys connect -nounset -set "queue_slot_tap\[[expr {6*$i+5}]:[expr {6*$i}]\]" "u_vlu.u_probe.queue_record\[$i\]\[47:42\]"
  yosys connect -nounset -set "queue_entry_tap\[[expr {7*$i+6}]:[expr {7*$i}]\]" "u_vlu.u_probe.queue_entry\[$i\]"
}

for {set b 0} {$b < 2} {incr b} {
  for {set e 0} {$e < 64} {incr e} {
    set low [expr {6*(64*$b+$e)}]
    yosys connect -nounset -set "row_slot_tap\[[expr {$low+5}]:$low\]" \
      "u_vlu.u_replay.g_bank\[$b\].u_sram_lo.u_macro.memory\[$e\]\[47:42\]"
  }
}

# Start every flop of the unit at 0
yosys opt_clean
yosys setundef -zero -init

# Stop on any net left without a driver, except the unused read branches that memory_map
# builds for the fourth address of the three-entry request queue
yosys tee -q -o undriven.log check
set file [open undriven.log r]
set undriven [lsearch -all -inline [split [read $file] "\n"] "*has no driver*"]
close $file
set undriven [lsearch -all -inline -not $undriven "*queue_*rdmux*"]
if {[llength $undriven] > 0} {
  error "outstanding_premise: [llength $undriven] nets without a driver, first [lindex $undriven 0]"
}
puts "outstanding_premise: every tap is driven"

yosys stat
