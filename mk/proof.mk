# FORMAL PROOFS
# The free task leaves the grant inputs of tx_merge free and must fail, which
# shows that the proof can see the term it clears.
PROOF_DIR ?= $(BUILD)/proof
PROOF_RTL ?= rtl
PROOF_TASKS := prove cover free

.PHONY: proof
proof:
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)/src
	@cp tests/proof/replay_merge.sby tests/proof/replay_merge_proof.sv $(PROOF_RTL)/replay_resend.sv \
	  $(PROOF_RTL)/tx_merge.sv $(PROOF_DIR)/src/
	@failed=0; \
	for task in $(PROOF_TASKS); do \
	  if (cd $(PROOF_DIR)/src && sby -f -d ../$$task replay_merge.sby $$task) > $(PROOF_DIR)/$$task.log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-6s %-5s %s\n' $$task $$result "$$(grep -o 'DONE (.*' $(PROOF_DIR)/$$task.log | tail -n 1)"; \
	done; \
	exit $$failed
