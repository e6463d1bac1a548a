# Schedule check of the derivative's line buffer over every width, and the faults that it must find

WIDE_SCHEDULE_DIR := build/wide/schedule
WIDE_SCHEDULE_JOBS := 4
WIDE_SCHEDULE = python3 wide/schedule.py --jobs $(WIDE_SCHEDULE_JOBS)

.PHONY: wide-schedule test-wide-schedule

wide-schedule:
	@mkdir -p $(WIDE_SCHEDULE_DIR)
	@$(WIDE_SCHEDULE) --table > $(WIDE_SCHEDULE_DIR)/schedule.log 2>&1; status=$$?; \
		grep -v '^occupancy' $(WIDE_SCHEDULE_DIR)/schedule.log; \
		test $$status -eq 0 && tail -n 1 $(WIDE_SCHEDULE_DIR)/schedule.log | grep -q '^SCHEDULE CHECK PASS'

# Each planted fault must end in a failure that names it
WIDE_FAULT_SAYS_late_write := write after cycle 40
WIDE_FAULT_SAYS_fetch_row := row register loaded by a header fetch
WIDE_FAULT_SAYS_three_bases := base replaced while a window reads its line
WIDE_FAULT_SAYS_small_ring := place overwritten before its last read
WIDE_FAULT_SAYS_fetch_in_read_cycle := two accesses in one cycle
WIDE_FAULT_SAYS_no_cut := row read after the cut
WIDE_FAULT_SAYS_bases_at_access := base replaced while a window reads its line
WIDE_FAULTS := late_write fetch_row three_bases small_ring fetch_in_read_cycle no_cut bases_at_access

test-wide-schedule:
	@mkdir -p $(WIDE_SCHEDULE_DIR)
	@$(foreach fault,$(WIDE_FAULTS), \
		log=$(WIDE_SCHEDULE_DIR)/fault_$(fault).log; \
		$(WIDE_SCHEDULE) --fault $(fault) > $$log 2>&1; status=$$?; \
		if [ $$status -ne 1 ] || ! tail -n 1 $$log | grep -q '^SCHEDULE CHECK FAIL'; then \
			echo "TEST WIDE SCHEDULE FAIL: $(fault) ended with status $$status: $$(tail -n 1 $$log)"; exit 1; fi; \
		if ! grep -q '^FAIL .*$(WIDE_FAULT_SAYS_$(fault))' $$log; then \
			echo "TEST WIDE SCHEDULE FAIL: $(fault) failed without '$(WIDE_FAULT_SAYS_$(fault))'"; exit 1; fi; \
		echo "$(fault): $$(grep -m1 '^FAIL .*$(WIDE_FAULT_SAYS_$(fault))' $$log)";)
	@echo "TEST WIDE SCHEDULE PASS: the check fails on each of the $(words $(WIDE_FAULTS)) planted faults"
