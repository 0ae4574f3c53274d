# Proofs of what the mutant miters assume of the neighbor units, included by
# formal.mk after mutants.mk

# Run folder: 1 name, 2 RTL files, 3 proof files, 4 script
define assumption_folder
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@cp $(addprefix rtl/,$(2)) $(addprefix $(MUTANT_SCRIPTS)/,$(3)) $(FORMAL_DIR)/$(1)/
	@cp $(MUTANT_SCRIPTS)/$(4).sby $(FORMAL_DIR)/$(1)/$(1).sby
endef

# Faults: one line of the unit changed in the run folder's copy. The proof
# then runs as a bounded search without its invariants, and must end on a
# failed assertion of the property it names.
# 1 folder, 2 RTL file, 3 module, 4 sed script, 5 changed text
define assumption_fault_copy
	@sh $(MUTANT_SCRIPTS)/mutate.sh rtl/$(2) $(3) "$(4)" "$(5)" $(FORMAL_DIR)/$(1)/$(3)_mutant.sv
	@sed 's/^module $(3)_mutant /module $(3) /' $(FORMAL_DIR)/$(1)/$(3)_mutant.sv > $(FORMAL_DIR)/$(1)/$(2)
	@rm $(FORMAL_DIR)/$(1)/$(3)_mutant.sv
endef

# 1 folder, 2 depth, 3 property label, 4 more options for read_slang
define assumption_fault_check
	@sed -i 's/^mode prove/mode bmc/; s/^depth .*/depth $(2)/; s/^read_slang /read_slang -D PROPERTY_ONLY $(4) /' $(FORMAL_DIR)/$(1)/$(1).sby
	@(cd $(FORMAL_DIR)/$(1) && sby -f $(1).sby > sby.log 2>&1); \
	grep -E 'DONE|failed assertion' $(FORMAL_DIR)/$(1)/sby.log | sed 's/^SBY *[0-9:]* *//' | sort -u | tail -4; \
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/$(1)/sby.log \
	  || { echo "$(1): the proof did not fail"; exit 1; }; \
	grep -qE 'failed assertion .*[.]$(3) at ' $(FORMAL_DIR)/$(1)/sby.log \
	  || { echo "$(1): no failed assertion $(3)"; exit 1; }
endef

FETCH_RTL := ulpa_clock_gate.sv ulpa_sram.sv ulpa_desc.sv ulpa_context.sv
TABLE_RTL := ulpa_clock_gate.sv ulpa_trimmer.sv ulpa_status.sv ulpa_context.sv
RESET_RTL := ulpa_reset_sync.sv

# Fetch fault: the descriptor RAM accepts a read beside a held write, which
# then takes the macros
FAULT_FETCH_SED  := s/assign drd_accept  = ~held_valid;/assign drd_accept  = 1'b1;/
FAULT_FETCH_TEXT := assign drd_accept  = 1'b1;

# Table fault: a commit's count of lengths is no longer limited to 4
FAULT_TABLE_SED  := s/assign commit_ahead_table = (commit_ahead_known > 3'd4) ? 3'd4 : commit_ahead_known;/assign commit_ahead_table = commit_ahead_known;/
FAULT_TABLE_TEXT := assign commit_ahead_table = commit_ahead_known;

# Reset faults, one for each property: the reset asserted straight from the
# pin, a first stage that toggles while the pin is low, and a second stage
# that holds itself low
FAULT_EDGE_SED      := s/assign rst = test_mode ? ~rst_n_pin : stage2;/assign rst = test_mode ? ~rst_n_pin : stage2 | ~rst_n_pin;/
FAULT_EDGE_TEXT     := : stage2 \| ~rst_n_pin;
FAULT_LENGTH_SED    := s/stage1 <= ~rst_n_pin;/stage1 <= ~rst_n_pin \& ~stage1;/
FAULT_LENGTH_TEXT   := stage1 <= ~rst_n_pin & ~stage1;
FAULT_POWER_UP_SED  := s/stage2 <= stage1;/stage2 <= stage1 \& stage2;/
FAULT_POWER_UP_TEXT := stage2 <= stage1 & stage2;

.PHONY: prove-assumptions prove-fetch-return prove-table-count prove-reset-length
.PHONY: prove-assumptions-fault prove-fetch-return-fault prove-table-count-fault prove-reset-length-fault

prove-assumptions: prove-fetch-return prove-table-count prove-reset-length

prove-fetch-return:
	$(call assumption_folder,fetch_return,$(FETCH_RTL),cells.sv fetch_return.sv,fetch_return)
	$(call mutant_prove,fetch_return)

prove-table-count:
	$(call assumption_folder,table_count,$(TABLE_RTL),cells.sv table_count.sv,table_count)
	$(call mutant_prove,table_count)

prove-reset-length:
	$(call assumption_folder,reset_length,$(RESET_RTL),reset_length.sv,reset_length)
	$(call mutant_prove,reset_length)

prove-assumptions-fault: prove-fetch-return-fault prove-table-count-fault prove-reset-length-fault

prove-fetch-return-fault:
	$(call assumption_folder,fetch_return_fault,$(FETCH_RTL),cells.sv fetch_return.sv,fetch_return)
	$(call assumption_fault_copy,fetch_return_fault,ulpa_desc.sv,ulpa_desc,$(FAULT_FETCH_SED),$(FAULT_FETCH_TEXT))
	$(call assumption_fault_check,fetch_return_fault,8,returned)

prove-table-count-fault:
	$(call assumption_folder,table_count_fault,$(TABLE_RTL),cells.sv table_count.sv,table_count)
	$(call assumption_fault_copy,table_count_fault,ulpa_context.sv,ulpa_context,$(FAULT_TABLE_SED),$(FAULT_TABLE_TEXT))
	$(call assumption_fault_check,table_count_fault,12,four_at_most)

prove-reset-length-fault:
	$(call assumption_folder,reset_edge_fault,$(RESET_RTL),reset_length.sv,reset_length)
	$(call assumption_fault_copy,reset_edge_fault,ulpa_reset_sync.sv,ulpa_reset_sync,$(FAULT_EDGE_SED),$(FAULT_EDGE_TEXT))
	$(call assumption_fault_check,reset_edge_fault,40,own_edge,-G ONLY=1)
	$(call assumption_folder,reset_length_fault,$(RESET_RTL),reset_length.sv,reset_length)
	$(call assumption_fault_copy,reset_length_fault,ulpa_reset_sync.sv,ulpa_reset_sync,$(FAULT_LENGTH_SED),$(FAULT_LENGTH_TEXT))
	$(call assumption_fault_check,reset_length_fault,40,sixteen_cycles,-G ONLY=2)
	$(call assumption_folder,reset_power_up_fault,$(RESET_RTL),reset_length.sv,reset_length)
	$(call assumption_fault_copy,reset_power_up_fault,ulpa_reset_sync.sv,ulpa_reset_sync,$(FAULT_POWER_UP_SED),$(FAULT_POWER_UP_TEXT))
	$(call assumption_fault_check,reset_power_up_fault,40,power_up,-G ONLY=3)
