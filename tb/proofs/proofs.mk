# Formal proofs that two reset mutants are equivalent, and their bad-input runs

PROOF_DIR := build/proofs
PROOF_TASKS := ingress binning ring egress_sched \
  frame_start_ingress frame_start_tracker frame_start_csr frame_start_binning frame_start_bank \
  reset_sync_functional reset_sync_test
PROOF_COVER_TASKS := ingress_cover frame_start_ingress_cover frame_start_binning_cover frame_start_bank_cover
PROOF_BAD_TASKS := ingress_port_last_inverse ingress_port_valid_reset \
  frame_start_ingress_inverse frame_start_ingress_hold frame_start_binning_one_edge reset_sync_first_stage_cleared
PROOF_MUTANTS := port_last_reset port_last_inverse port_valid_reset \
  frame_start_reset frame_start_inverse frame_start_hold first_stage_cleared
PROOF_JOBS := 4

# register lists, each named for its module or its proof
PROOF_STATES := frc_ingress frc_binning frc_ring frc_egress_sched \
  frame_start_ingress frame_start_tracker frame_start_csr frame_start_binning frame_start_bank
PROOF_MODULE_frame_start_ingress := frc_ingress
PROOF_MODULE_frame_start_tracker := frc_tracker
PROOF_MODULE_frame_start_csr := frc_csr
PROOF_MODULE_frame_start_binning := frc_binning
PROOF_MODULE_frame_start_bank := frc_bank

# registers each proof lets differ
PROOF_EXCEPT_frc_ingress := port_last decode_last beat_last beat_early
PROOF_EXCEPT_frc_binning := ring_write_last ring_write_early
PROOF_EXCEPT_frame_start_ingress := beat_frame_start
PROOF_EXCEPT_frame_start_binning := ring_write_word
PROOF_EXCEPT_frame_start_bank := g_slot[0].word g_slot[1].word

# nets on each mutant's path, whose readers are held to the lists in tb/proofs
PROOF_READ_port_last := u_ingress.port_last u_ingress.decode_last u_ingress.beat_last u_ingress.beat_early \
  u_binning.ring_write_last u_binning.ring_write_early
PROOF_READ_frame_start := u_ingress.beat_frame_start u_tracker.marker_decision u_binning.ring_write_word \
  $(foreach bank,0 1 2 3,$(foreach slot,0 1,u_bank_$(bank).g_slot[$(slot)].word))

.PHONY: proofs

proofs:
	@for tool in sby yosys yosys-smtbmc yices-smt2 python3; do \
	  command -v $$tool > /dev/null || { echo "proofs: $$tool not found"; exit 1; }; \
	done
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/state $(PROOF_DIR)/logs
# kit cells of the clock gate and the clock mux
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_R (input logic A, output logic Y);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $(PROOF_DIR)/kit_cells.sv
# mutated copies
	for mutant in $(PROOF_MUTANTS); do tb/proofs/mutate.sh $$mutant $(PROOF_DIR)/mutants/$$mutant; done
# register lists
	$(foreach state,$(PROOF_STATES), \
	  yosys -q -l $(PROOF_DIR)/logs/state_$(state).log -p "read_slang rtl/frc_pkg.sv \
	    rtl/$(or $(PROOF_MODULE_$(state)),$(state)).sv rtl/frc_clock_gate.sv $(PROOF_DIR)/kit_cells.sv \
	    tb/proofs/sram_box.sv --top $(or $(PROOF_MODULE_$(state)),$(state)); proc; flatten; memory_collect; \
	    write_json $(PROOF_DIR)/state/$(state).json" > /dev/null && \
	  python3 tb/proofs/state_list.py --json $(PROOF_DIR)/state/$(state).json \
	    --top $(or $(PROOF_MODULE_$(state)),$(state)) --out $(PROOF_DIR)/state/$(state)_state.svh \
	    --except $(foreach name,$(PROOF_EXCEPT_$(state)),'$(name)') &&) true
# readers of each mutant's path in the whole block
	$(foreach mutant,port_last frame_start, \
	  tb/proofs/readers.sh $(PROOF_DIR)/kit_cells.sv $(PROOF_DIR)/readers_$(mutant) $(foreach net,$(PROOF_READ_$(mutant)),'$(net)') \
	    > $(PROOF_DIR)/readers_$(mutant).txt && \
	  diff tb/proofs/readers_$(mutant).txt $(PROOF_DIR)/readers_$(mutant).txt &&) true
# the proofs
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/proof tb/proofs/proofs.sby $(PROOF_TASKS) $(PROOF_COVER_TASKS) \
	  > $(PROOF_DIR)/logs/proof.log 2>&1 || { tail -20 $(PROOF_DIR)/logs/proof.log; exit 1; }
	grep 'DONE' $(PROOF_DIR)/logs/proof.log
# Each bad input must end in a failed assertion, not in a pass or a tool error. They run one at a
# time, since six tasks in one call left the scheduler waiting on finished engines.
	rm -f $(PROOF_DIR)/logs/bad.log
	for task in $(PROOF_BAD_TASKS); do \
	  sby -f --prefix $(PROOF_DIR)/proof tb/proofs/proofs.sby $$task >> $(PROOF_DIR)/logs/bad.log 2>&1 || true; \
	done
	for task in $(PROOF_BAD_TASKS); do \
	  grep -q '^FAIL' $(PROOF_DIR)/proof_$$task/status || { echo "proofs: $$task did not fail"; exit 1; }; \
	  grep 'failed assertion' $(PROOF_DIR)/proof_$$task/logfile.txt; \
	done
	@echo "proofs: every proof passed and every bad input failed"
