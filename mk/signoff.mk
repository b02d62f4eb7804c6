# SIGN-OFF
# The whole run from a clean checkout to GDS, then the signoff command and
# the project's own scripts. Every part runs, and make fails if any failed.
SIGNOFF_OUT := $(BUILD)/signoff/full

.PHONY: signoff own-scripts

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-scripts || status=1; \
	exit $$status

own-scripts: own-checks scan-flush reset-check
