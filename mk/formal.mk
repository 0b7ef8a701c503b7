# ------------------------------------------------------------------
# formal.mk    formal proofs of the RTL
# ------------------------------------------------------------------

.PHONY: formal

FORMAL_BUILD := $(CURDIR)/build/formal

# ==================================================================
# staging fill queue
# ==================================================================

# sby reads the files relative to where it runs, so it runs in the
# proof's folder. A task passes only when its own log ends with DONE
# (PASS), and old folders are removed first so that a crashed run
# cannot leave an earlier pass behind.
FORMAL_QUEUE       := tests/formal/staging_queue
FORMAL_QUEUE_TASKS := no_drop equiv cover

formal:
	rm -rf $(FORMAL_BUILD)/staging_queue*
	mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_QUEUE) && sby -j 3 --prefix $(FORMAL_BUILD)/staging_queue staging_queue.sby \
	  $(FORMAL_QUEUE_TASKS) | tee $(FORMAL_BUILD)/staging_queue.log
	for task in $(FORMAL_QUEUE_TASKS); do \
	  log=$(FORMAL_BUILD)/staging_queue_$$task/logfile.txt; \
	  grep -q 'DONE (PASS, rc=0)' $$log || { echo "formal: staging_queue $$task did not pass"; exit 1; }; \
	  echo "formal: staging_queue $$task PASS"; \
	done
