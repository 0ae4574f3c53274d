# Equivalence proofs of the surviving mutants, included by formal.mk

MUTANT_SCRIPTS := tests/formal

# Survivor 0: the assembler's head padding flag stuck at 0 in has_data0
MUTANT_0_SED  := s/\(assign has_data0 *= *\)~head_pad &/\11'b0 \&/
MUTANT_0_TEXT := assign has_data0 *= *1'b0 &

# Survivor 16: the trimmer's visit register resets to 1
MUTANT_16_SED  := /if (rst) begin/{n;s/^\(\s*visit\s*<=\s*\)1'b0;/\11'b1;/}
MUTANT_16_TEXT := ^\s*visit\s*<=\s*1'b1;

# Survivor 90: the grant FIFO's flush request no longer holds itself
MUTANT_90_SED  := s/(flush_request & ~write_clear)/(1'b0 \& ~write_clear)/
MUTANT_90_TEXT := \(1'b0 & ~write_clear\)

# Trimmer registers that the miter compares under conditions of its own
MUTANT_16_FREE := visit,visit_staged,visit_left,known,fetch_pos,fetch_rel,fetch_ahead,window,cur,nxt,cur_valid,nxt_valid,head_pos,read_pos,read_slot,read_known,read_in_flight,read_cut_head,margin,queue_now,data_signed,fetch_pipe,visit_lcid,visit_poll_pdu_last,visit_poll_pdu_on,visit_poll_byte,visit_bj,visit_poll_room,visit_poll_limit

# Faults for the miters' own check: a reset value of an output register
# inverted, which the ports must show right after a reset
FAULT_0_SED   := /if (rst) begin/{n;s/^\(\s*pdu_first\s*<=\s*\)1'b0;/\11'b1;/}
FAULT_0_TEXT  := ^\s*pdu_first\s*<=\s*1'b1;
FAULT_0_PORT  := pdu_first
FAULT_16_SED  := /if (rst) begin/{n;s/^\(\s*cmd_valid\s*<=\s*\)1'b0;/\11'b1;/}
FAULT_16_TEXT := ^\s*cmd_valid\s*<=\s*1'b1;
FAULT_16_PORT := cmd_valid
FAULT_90_SED  := /if (rst_core) begin/{n;s/^\(\s*gdrop_valid\s*<=\s*\)1'b0;/\11'b1;/}
FAULT_90_TEXT := ^\s*gdrop_valid\s*<=\s*1'b1;
FAULT_90_PORT := gdrop_valid

# Run folder: 1 name, 2 RTL files, 3 miter, 4 file to mutate, 5 module,
# 6 sed script, 7 mutated text
define mutant_folder
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@cp $(addprefix rtl/,$(2)) $(MUTANT_SCRIPTS)/$(3)_miter.sv $(FORMAL_DIR)/$(1)/
	@cp $(MUTANT_SCRIPTS)/$(3).sby $(FORMAL_DIR)/$(1)/$(1).sby
	@sh $(MUTANT_SCRIPTS)/mutate.sh rtl/$(4) $(5) "$(6)" "$(7)" $(FORMAL_DIR)/$(1)/$(5)_mutant.sv
endef

# Registers of a unit, each compared in both copies unless its name is in
# the list: 1 folder, 2 RTL file, 3 module, 4 state file, 5 list variable
UNIT_PARAMS_ulpa_trimmer := -G NUM_CHANNELS=24
MUTANT_0_FREE := plan_need_any

define unit_state
	@yosys -q -p 'plugin -i slang; read_slang --allow-use-before-declare rtl/$(2) $(UNIT_PARAMS_$(3)) --top $(3); proc; memory_collect; opt_clean; write_json $(FORMAL_DIR)/$(1)/$(3).json'
	@python3 $(MUTANT_SCRIPTS)/state_equal.py $(FORMAL_DIR)/$(1)/$(3).json $(3) $(FORMAL_DIR)/$(1)/$(4) --except $($(5))
endef

define mutant_prove
	@echo "$(1): sby, mode $$(sed -n 's/^mode //p' $(FORMAL_DIR)/$(1)/$(1).sby), depth $$(sed -n 's/^depth //p' $(FORMAL_DIR)/$(1)/$(1).sby)"
	@(cd $(FORMAL_DIR)/$(1) && sby -f $(1).sby > sby.log 2>&1); \
	grep -E 'summary: (Elapsed clock|engine_0|successful|failed)|DONE' $(FORMAL_DIR)/$(1)/sby.log | sed 's/^SBY *[0-9:]* *//' | sort -u | tail -6; \
	grep -q 'DONE (PASS' $(FORMAL_DIR)/$(1)/sby.log \
	  || { echo "$(1): not proved"; exit 1; }
endef

# A fault run is a bounded search, without the invariants, that must end
# on a failed port assertion
define fault_check
	@sed -i 's/^mode prove/mode bmc/; s/^depth .*/depth $(2)/; s/^read_slang /read_slang -D PORTS_ONLY /' $(FORMAL_DIR)/$(1)/$(1).sby
	@(cd $(FORMAL_DIR)/$(1) && sby -f $(1).sby > sby.log 2>&1); \
	grep -E 'DONE|failed assertion' $(FORMAL_DIR)/$(1)/sby.log | sed 's/^SBY *[0-9:]* *//' | sort -u | tail -4; \
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/$(1)/sby.log \
	  || { echo "$(1): the miter found no difference"; exit 1; }; \
	for line in $$(sed -n 's/.*failed assertion .* at $(3)_miter\.sv:\([0-9]*\)\..*/\1/p' $(FORMAL_DIR)/$(1)/sby.log); do \
	  sed -n "$${line}p" $(FORMAL_DIR)/$(1)/$(3)_miter.sv | grep -qF '$(4)[0] == $(4)[1]' && exit 0; \
	done; \
	echo "$(1): no failed assertion on port $(4)"; exit 1
endef

.PHONY: prove-mutants prove-mutant-0 prove-mutant-16 prove-mutant-90 prove-head-wait prove-head-wait-fault
.PHONY: prove-mutant-fault prove-mutant-fault-0 prove-mutant-fault-16 prove-mutant-fault-90

prove-mutants: prove-mutant-0 prove-mutant-16 prove-mutant-90

prove-mutant-0:
	$(call mutant_folder,mutant_0,ulpa_assembler.sv,mutant_0,ulpa_assembler.sv,ulpa_assembler,$(MUTANT_0_SED),$(MUTANT_0_TEXT))
	$(call unit_state,mutant_0,ulpa_assembler.sv,ulpa_assembler,mutant_0_state.svh,MUTANT_0_FREE)
	$(call mutant_prove,mutant_0)

prove-mutant-16:
	$(call mutant_folder,mutant_16,ulpa_trimmer.sv,mutant_16,ulpa_trimmer.sv,ulpa_trimmer,$(MUTANT_16_SED),$(MUTANT_16_TEXT))
	$(call unit_state,mutant_16,ulpa_trimmer.sv,ulpa_trimmer,mutant_16_state.svh,MUTANT_16_FREE)
	$(call mutant_prove,mutant_16)

prove-mutant-90:
	$(call mutant_folder,mutant_90,ulpa_grant_cdc.sv ulpa_sync.sv,mutant_90,ulpa_grant_cdc.sv,ulpa_grant_cdc,$(MUTANT_90_SED),$(MUTANT_90_TEXT))
	$(call mutant_prove,mutant_90)

prove-mutant-fault: prove-mutant-fault-0 prove-mutant-fault-16 prove-mutant-fault-90

prove-mutant-fault-0:
	$(call mutant_folder,fault_0,ulpa_assembler.sv,mutant_0,ulpa_assembler.sv,ulpa_assembler,$(FAULT_0_SED),$(FAULT_0_TEXT))
	$(call unit_state,fault_0,ulpa_assembler.sv,ulpa_assembler,mutant_0_state.svh,MUTANT_0_FREE)
	$(call fault_check,fault_0,4,mutant_0,$(FAULT_0_PORT))

prove-mutant-fault-16:
	$(call mutant_folder,fault_16,ulpa_trimmer.sv,mutant_16,ulpa_trimmer.sv,ulpa_trimmer,$(FAULT_16_SED),$(FAULT_16_TEXT))
	$(call unit_state,fault_16,ulpa_trimmer.sv,ulpa_trimmer,mutant_16_state.svh,MUTANT_16_FREE)
	$(call fault_check,fault_16,4,mutant_16,$(FAULT_16_PORT))

prove-mutant-fault-90:
	$(call mutant_folder,fault_90,ulpa_grant_cdc.sv ulpa_sync.sv,mutant_90,ulpa_grant_cdc.sv,ulpa_grant_cdc,$(FAULT_90_SED),$(FAULT_90_TEXT))
	$(call fault_check,fault_90,12,mutant_90,$(FAULT_90_PORT))

# Survivor 0 on one copy: a plan of the head command's data alone never
# waits for its line. The fault turns off two reads a cycle, and a bounded
# search without the invariants must then find a wait.
FAULT_HEAD_WAIT_SED  := s/^\(\s*credit_two <= \)credit_next\[1\];/\11'b0;/
FAULT_HEAD_WAIT_TEXT := ^\s*credit_two <= 1'b0;

prove-head-wait:
	@rm -rf $(FORMAL_DIR)/head_wait && mkdir -p $(FORMAL_DIR)/head_wait
	@cp rtl/ulpa_assembler.sv $(MUTANT_SCRIPTS)/head_wait.sv $(FORMAL_DIR)/head_wait/
	@cp $(MUTANT_SCRIPTS)/head_wait.sby $(FORMAL_DIR)/head_wait/
	$(call mutant_prove,head_wait)

prove-head-wait-fault:
	@rm -rf $(FORMAL_DIR)/head_wait_fault && mkdir -p $(FORMAL_DIR)/head_wait_fault
	@cp $(MUTANT_SCRIPTS)/head_wait.sv $(FORMAL_DIR)/head_wait_fault/
	@cp $(MUTANT_SCRIPTS)/head_wait.sby $(FORMAL_DIR)/head_wait_fault/head_wait_fault.sby
	$(call assumption_fault_copy,head_wait_fault,ulpa_assembler.sv,ulpa_assembler,$(FAULT_HEAD_WAIT_SED),$(FAULT_HEAD_WAIT_TEXT))
	$(call assumption_fault_check,head_wait_fault,12,head_wait)
