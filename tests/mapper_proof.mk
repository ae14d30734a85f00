# MAPPER PRODUCT RESET
# The equivalence checker takes only a netlist as its candidate, starts from a reset rather than from
# zeros and compares every output in every cycle. The mutant that leaves product_symbol unreset is
# therefore proved against the mapper's RTL by Yosys, with both versions in one miter that starts with
# every register at zero.
MAPPER_PROOF_DIR = $(BUILD)/verify/mapper_proof
MAPPER_RTL = rtl/slot_mapper.sv
MAPPER_UNRESET = $(MAPPER_PROOF_DIR)/slot_mapper_unreset.sv
MAPPER_INVERTED = $(MAPPER_PROOF_DIR)/slot_mapper_inverted.sv
MAPPER_PROOF = scripts/mapper_proof.sh

.PHONY: mapper_proof mapper_proof_bad mapper_read_bad

define mapper_unreset
	@mkdir -p $(MAPPER_PROOF_DIR)
	sed -f tests/cases/mapper_product_unreset.sed $(MAPPER_RTL) > $(MAPPER_UNRESET)
	@! grep -q "product_symbol <= 16'd0;" $(MAPPER_UNRESET) || { echo "tests/cases/mapper_product_unreset.sed left the reset in"; exit 1; }
	@grep -q "^ *always_ff @(posedge clk) begin$$" $(MAPPER_UNRESET) || { echo "tests/cases/mapper_product_unreset.sed made no register without reset"; exit 1; }
endef

# A reset asserted and released between two rising edges clears product_symbol in the RTL only, so the
# unreset version's mapped_symbol differs for one cycle, while mapped_valid is low. The symbol ring reads
# mapped_symbol only with mapped_valid, which its symbol_with_valid assertion checks in every simulation
# of the RTL (bad case in mapper_read_bad). The proof that must pass therefore compares mapped_symbol
# whenever mapped_valid is high and every other output at every step. The run that compares
# mapped_symbol at every step is reported, and need only end decided.
mapper_proof:
	$(mapper_unreset)
	$(MAPPER_PROOF) $(MAPPER_RTL) $(MAPPER_UNRESET) every $(MAPPER_PROOF_DIR)/unreset; test $$? -le 1
	$(MAPPER_PROOF) $(MAPPER_RTL) $(MAPPER_UNRESET) read $(MAPPER_PROOF_DIR)/unreset

# The bad case inverts bit 0 of the unreset product_symbol, which must give a counterexample whose last
# step reads mapped_symbol with mapped_valid high.
mapper_proof_bad:
	$(mapper_unreset)
	sed -f tests/cases/mapper_product_inverted.sed $(MAPPER_UNRESET) > $(MAPPER_INVERTED)
	@! cmp -s $(MAPPER_UNRESET) $(MAPPER_INVERTED) || { echo "tests/cases/mapper_product_inverted.sed changed nothing"; exit 1; }
	$(MAPPER_PROOF) $(MAPPER_RTL) $(MAPPER_INVERTED) read $(MAPPER_PROOF_DIR)/inverted; \
	  test $$? -eq 1 || { echo "the mapper proof passed its bad case"; exit 1; }
	@tail -n 1 $(MAPPER_PROOF_DIR)/inverted/read.verdict | awk '$$4 != 1 || $$5 == $$6 { exit 1 }' \
	  || { echo "the bad case's counterexample does not end on a read symbol that differs"; exit 1; }
	@echo "MAPPER PROOF BAD CASE FAILED AS IT MUST"

# SYMBOL READ WITH VALID
# The bad case lets the ring's event entry ignore mapped_valid, so that the window places the symbols
# of beats that were never valid. The ring's assertion must fail on it in the workload run.
MAPPER_READ_RING = $(MAPPER_PROOF_DIR)/without_valid/symbol_ring.sv

mapper_read_bad:
	$(call ring_bad_copy,ring_symbol_without_valid,$(MAPPER_READ_RING))
	$(call simulate_bad,$(MAPPER_PROOF_DIR)/without_valid/workload.log,$(RING_SYMBOL_ASSERTION),$(call ring_read_run,$(subst rtl/symbol_ring.sv,$(MAPPER_READ_RING),$(DESIGN_FILES)),workload))
	@echo "MAPPER READ BAD CASE FAILED AS IT MUST"
