set reference $::env(MAPPER_REFERENCE)
set candidate $::env(MAPPER_CANDIDATE)
set property $::env(MAPPER_PROPERTY)
set folder $::env(MAPPER_PROOF_DIR)
set steps $::env(MAPPER_PROOF_STEPS)

# DESIGNS
yosys read_slang $reference
yosys rename slot_mapper mapper_reference
yosys read_slang $candidate
yosys rename slot_mapper mapper_candidate
yosys read_verilog -formal -sv $::env(MAPPER_MITER)
yosys chparam -set SYMBOL_WITH_VALID [expr {$property eq "read"}] mapper_proof
yosys hierarchy -check -top mapper_proof

# MODEL
# Registers of the two versions that take the same inputs are merged before the resets are lowered,
# which holds from the common zero start and leaves the solver one copy of the multipliers. The
# asynchronous resets then become logic on the solver's own clock, so that a reset acts at once,
# between edges as well as on them.
yosys proc
yosys flatten
yosys opt -fast
yosys clk2fflogic
yosys opt -fast
yosys stat

# PROOF
yosys sat -tempinduct -prove-asserts -set-init-zero -maxsteps $steps -timeout 600 -verify \
    -show clk -show rst_n -show reference_mapped_valid \
    -show reference_mapped_symbol -show candidate_mapped_symbol \
    -dump_vcd $folder/$property.vcd
