# Equivalence of the fetch scheduler with the one of commit acf01f2, before its read
# address was formed from registered rows

SCHEDULER_EQUIV := build/sched_equiv
SCHEDULER_GOLD ?= acf01f2edaadf2acbbc9166daf06a3f6536e95ce

.PHONY: scheduler-equivalence scheduler-equivalence-selftest

scheduler-equivalence:
	mkdir -p $(SCHEDULER_EQUIV)
	GOLD_REV=$(SCHEDULER_GOLD) tests/equivalence/run.sh $(SCHEDULER_EQUIV)/proof 1 2 3 2>&1 \
		| tee $(SCHEDULER_EQUIV)/proof.log

# The proof must fail on a copy whose fall outcome follows the reserve rule of the
# wrong window.
scheduler-equivalence-selftest:
	rm -rf $(SCHEDULER_EQUIV)/altered
	mkdir -p $(SCHEDULER_EQUIV)/altered/rtl
	cp rtl/fetch_scheduler.v rtl/tap_scheduler.v rtl/read_choice.v $(SCHEDULER_EQUIV)/altered/rtl
	sed -i 's/& offset_is_47 & secure_fall;/\& offset_is_47 \& secure_keep;/' \
		$(SCHEDULER_EQUIV)/altered/rtl/tap_scheduler.v
	! cmp -s rtl/tap_scheduler.v $(SCHEDULER_EQUIV)/altered/rtl/tap_scheduler.v
	if GATE_RTL=$(SCHEDULER_EQUIV)/altered/rtl GOLD_REV=$(SCHEDULER_GOLD) tests/equivalence/run.sh \
		$(SCHEDULER_EQUIV)/altered/proof 2 > $(SCHEDULER_EQUIV)/altered/run.log 2>&1; then \
		echo "equivalence proof passed an altered scheduler"; exit 1; fi
	grep -l 'model found: FAIL!' $(SCHEDULER_EQUIV)/altered/proof/taps_2/*.log
