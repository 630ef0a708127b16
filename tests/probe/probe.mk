# Cycle accounting of the bench's workload and unrelated runs

ACCOUNTING_OUT ?= $(BUILD)/accounting

.PHONY: accounting accounting-fault

# Build the bench with the probe and account every cycle of both runs
accounting:
	JOBS=$(THREADS) bash tests/probe/run_accounting.sh $(ACCOUNTING_OUT) runs

# Break the probe's tallies three ways, and pass only if every broken run fails
accounting-fault:
	JOBS=$(THREADS) bash tests/probe/run_accounting.sh $(ACCOUNTING_OUT) faults
