# Reset tear proofs of the APB bridge and registers

# reset-proof: a reset that asserts inside a clock edge's window, each reset
# while the other domain runs. The bridge and registers of release 1.3 must
# fail it and every cover must be reached, or the proof shows nothing.
# reset-together-proof: the same with the resets spaced as the interface
# specification asks while an APB handshake can be open, with its covers;
# with the least counts that hold, and one edge fewer on each, which must
# fail; and with both resets asserted at any time, which must fail.
RESET_PROOF_DIR = $(or $(BUILD),build)/reset_proof
RESET_PROOF = tests/cases/reset_tear/reset_tear.sby
RESET_PROOF_RELEASE = 96ae71e
comma := ,
.PHONY: reset-proof reset-together-proof

# Runs the tasks given, side by side, and checks each against its expected exit
# code and verdict: $(1) is a list of task:code:verdict, $(2) the message of a pass
define reset_proof_run
	rm -rf $(RESET_PROOF_DIR)
	mkdir -p $(RESET_PROOF_DIR)/release_rtl
	git show $(RESET_PROOF_RELEASE):rtl/cheget_apb_bridge.sv > $(RESET_PROOF_DIR)/release_rtl/cheget_apb_bridge.sv
	git show $(RESET_PROOF_RELEASE):rtl/cheget_regs.sv > $(RESET_PROOF_DIR)/release_rtl/cheget_regs.sv
	@export RELEASE_RTL=$(RESET_PROOF_DIR)/release_rtl; \
	for expected in $(1); do \
	  task=$${expected%%:*}; \
	  { timeout 900 sby -f -d $(RESET_PROOF_DIR)/$$task $(RESET_PROOF) $$task > $(RESET_PROOF_DIR)/$$task.log 2>&1; \
	    echo $$? > $(RESET_PROOF_DIR)/$$task.exit; } & \
	done; \
	wait; \
	missed=""; \
	for expected in $(1); do \
	  task=$${expected%%:*}; code=$${expected#*:}; code=$${code%%:*}; status=$${expected##*:}; \
	  grep -h "DONE" $(RESET_PROOF_DIR)/$$task.log; \
	  if [ "$$(cat $(RESET_PROOF_DIR)/$$task.exit)" != $$code ] || ! grep -q "DONE ($$status" $(RESET_PROOF_DIR)/$$task.log; then \
	    missed="$$missed $$task"; \
	  fi; \
	done; \
	if [ -z "$$missed" ]; then \
	  echo "$@: PASS, $(2)"; \
	else \
	  echo "$@: FAIL (not as expected:$$missed, logs in $(RESET_PROOF_DIR))"; \
	  exit 1; \
	fi
endef

reset-proof:
	$(call reset_proof_run,mended:0:PASS release:2:FAIL reach:0:PASS,the bridge and registers hold with a tearing reset and the resets apart$(comma) release 1.3 tears$(comma) and every cover is reached)

reset-together-proof:
	$(call reset_proof_run,spaced:0:PASS spaced_reach:0:PASS least:0:PASS fewer_rst_rise_clk:2:FAIL fewer_rst_rise_pclk:2:FAIL fewer_preset_rise:2:FAIL fewer_overlap_pclk:2:FAIL fewer_overlap_clk:2:FAIL close:2:FAIL,the bridge and registers hold with the resets spaced and with the least counts$(comma) every cover is reached$(comma) and one edge fewer or resets at any time fail)
