# Allocation ahead of groups, on the whole unit

set rtl {vlu_agen.sv vlu_apb.sv vlu_clock_gate.sv vlu_coalesce.sv vlu_dispatch.sv vlu_extract.sv vlu_merge.sv
  vlu_probe.sv vlu_replay.sv vlu_retire.sv vlu_sram_64x64.sv vlu_sync.sv vlu_xbar.sv vlu.sv}

# Read the unit and the harness
yosys read_slang --top vlu icg_model.sv fakeregfile_64x64.sv {*}$rtl
yosys read_verilog -formal -sv outstanding_premise.sv
yosys hierarchy -top outstanding_premise_unit

# Tie the taps to the unit's nets right after flattening, before opt_clean merges the names
yosys proc
yosys flatten
yosys connect -set core_reset_tap u_vlu.core_reset
yosys connect -set alloc_valid_tap u_vlu.alloc_valid
yosys connect -set alloc_slot_tap u_vlu.alloc_slot
yosys connect -set xbar_valid_tap u_vlu.xbar_valid
yosys connect -set xbar_slot_tap u_vlu.xbar_slot

# Map the macros to flops, every flop starting at 0
yosys opt_clean
yosys memory_map
yosys opt_clean
yosys setundef -zero -init
yosys stat
