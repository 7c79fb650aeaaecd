# Outstanding count reset miter

source mutate.tcl
set early_group [expr {[lindex $argv 0] eq "early_group"}]

# Make the mutant: a core reset writes 8 into the count of slot 19
mutate vlu_merge.sv mutant_merge.sv \
  "        outstanding\[slot\] <= '0;\n" \
  "        outstanding\[slot\] <= (slot == 19) ? 5'd8 : 5'd0;\n"

# Elaborate one copy of the merge buffer. Every flop starts at 0, so that both copies start
# alike, and core_reset is free from the first cycle on.
proc system {name merge} {
  yosys read_slang --top vlu_merge icg_model.sv fakeregfile_64x64.sv vlu_clock_gate.sv $merge vlu_sram_64x64.sv
  yosys read_verilog -formal -sv outstanding_reset.sv
  yosys chparam -set EARLY_GROUP $::early_group outstanding_reset_merge
  yosys hierarchy -top outstanding_reset_merge
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean
  yosys memory_map
  yosys connect -set count_tap u_merge.outstanding\[19\]
  yosys connect -set group_select_tap u_merge.group_select
  yosys opt_clean
  yosys setundef -zero -init
  yosys rename outstanding_reset_merge $name
  yosys design -stash $name
}

system original vlu_merge.sv
system mutant mutant_merge.sv

# Compare every output and every flop of the two copies
yosys design -copy-from original -as original original
yosys design -copy-from mutant -as mutant mutant
yosys expose -dff -shared original mutant

# Leave out the count of slot 19, which differs until the slot is allocated
yosys delete -port original/u_merge.outstanding\[19\] mutant/u_merge.outstanding\[19\]
yosys miter -equiv -flatten -make_assert original mutant miter
yosys hierarchy -top miter
yosys stat
