# a SETFREQ reply that arrives after a STOP and a restart, at the channel pins
setfreq-restart:
	tools/setfreq_restart.sh . $(BUILD)/setfreq_restart

# the same test on a copy with one owner register for the table request, where the reported case must fail
SETFREQ_FAULT = $(BUILD)/setfreq_restart_fault

setfreq-restart-fault:
	rm -rf $(SETFREQ_FAULT)
	mkdir -p $(SETFREQ_FAULT)/src
	cp -r rtl tests $(SETFREQ_FAULT)/src/
	patch -d $(SETFREQ_FAULT)/src -p1 --no-backup-if-mismatch < tests/cases/fpt_single_owner.patch
	tools/setfreq_restart.sh $(SETFREQ_FAULT)/src $(SETFREQ_FAULT)/run expect-fail

.PHONY: setfreq-restart setfreq-restart-fault
