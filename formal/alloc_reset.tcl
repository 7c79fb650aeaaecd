# Allocation reset miter

source mutate.tcl
set reset_cycles [lindex $argv 0]

# Make the mutant: dispatch's alloc_valid keeps no reset
mutate vlu_dispatch.sv mutant_dispatch.sv \
  "      alloc_valid <= 1'b0;\n" \
  "      alloc_valid <= capture_valid;\n"

# Elaborate one copy of the system. Every flop starts at 0, so that both copies start alike,
# and the harness then holds rst_n low, which resets every flop of these modules.
proc system {name dispatch} {
  yosys read_slang --top vlu_sync --top vlu_dispatch --top vlu_merge --top vlu_retire \
    icg_model.sv fakeregfile_64x64.sv vlu_clock_gate.sv vlu_sync.sv $dispatch vlu_merge.sv vlu_retire.sv \
    vlu_sram_64x64.sv
  yosys read_verilog -formal -sv alloc_reset.sv
  yosys chparam -set RESET_CYCLES $::reset_cycles alloc_reset_system
  yosys hierarchy -top alloc_reset_system
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean
  yosys memory_map
  yosys opt_clean
  yosys setundef -zero -init
  yosys rename alloc_reset_system $name
  yosys design -stash $name
}

system original vlu_dispatch.sv
system mutant mutant_dispatch.sv

# Compare every output and every flop of the two copies
yosys design -copy-from original -as original original
yosys design -copy-from mutant -as mutant mutant
yosys expose -dff -shared original mutant

# Leave out the mutated flop itself, which differs during a reset
yosys delete -port original/u_dispatch.alloc_valid mutant/u_dispatch.alloc_valid
yosys miter -equiv -flatten -make_assert original mutant miter
yosys hierarchy -top miter
yosys stat
