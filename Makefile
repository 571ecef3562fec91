.DEFAULT_GOAL := help

# FLOW
include flow/flow.mk

.PHONY: help clean
help:
	@echo "flow:     synth floorplan pins pdn scan gpl place cts shift-hold grt route eco finish gds"
	@echo "views:    views (GDS, LEF, late and early Liberty and SPEF per corner, netlists, SDC per mode in build/mvref/views)"
	@echo "checks:   clock-report port-slack vt-share reset-x scan-flush views-check abutment mutant-proofs own-checks"
	@echo "sign-off: signoff (everything from a clean checkout to GDS, then the command and the own checks)"
	@echo "ci:       test ci-flow early"
	@echo "other:    model cases clean run-STAGE"

clean: flow-clean

# VERIFICATION
.PHONY: model cases test
model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

test:
	signoff run signoff/mvref.toml --only lock,design,bench,coverage,mutants

# OWN CHECKS
# Targets of the specification that the sign-off command does not measure.
INSERTION_LIMIT := 350
SKEW_LIMIT := 80
SLVT_LIMIT := 32
SIGNOFF_CORES := 12
VIEW_LIMIT := 10
PYTHON_EXE ?= python3

.PHONY: timing-families floorplan-final clock-report port-slack vt-share reset-x scan-flush views-check abutment mutant-proofs own-checks signoff
floorplan-final:
	python3 scripts/check_floorplan.py --stage final --odb $(MVREF_BUILD)/6_final.odb | tee $(MVREF_BUILD)/reports/floorplan_final.txt

# Failing setup endpoints of a placed database, grouped by unit (not part of the sign-off).
timing-families:
	FAILING_ODB=$(or $(FAILING_ODB),$(MVREF_BUILD)/3_3_dpl.odb) FAILING_REPORT=$(MVREF_BUILD)/reports/failing_endpoints.txt \
	  $(OPENROAD) flow/failing_endpoints.tcl > $(LOGS)/failing_endpoints.log 2>&1
	python3 scripts/timing_families.py $(MVREF_BUILD)/reports/failing_endpoints.txt | tee $(MVREF_BUILD)/reports/timing_families.txt

# Worst slack of each port group on the final database with the hand-off SPEF (the integration
# notes' port budget table).
port-slack: $(VIEWS)/mvref_slow.spef
	PORT_ODB=$(or $(PORT_ODB),$(MVREF_BUILD)/6_final.odb) PORT_SPEF=$(or $(PORT_SPEF),$(VIEWS)/mvref_slow.spef) \
	  PORT_REPORT=$(MVREF_BUILD)/reports/port_slack.txt $(OPENROAD) scripts/port_slack.tcl 2>&1 | tee $(LOGS)/port_slack.log

clock-report:
	CLOCK_ODB=$(or $(CLOCK_ODB),$(MVREF_BUILD)/6_final.odb) INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

vt-share:
	python3 scripts/check_vt_share.py --limit $(SLVT_LIMIT) $(MVREF_BUILD)/6_final.v | tee $(MVREF_BUILD)/reports/vt_share.txt

reset-x:
	scripts/reset_x.sh

scan-flush:
	python3 scripts/scan_flush.py --netlist $(MVREF_BUILD)/6_final.v --chains $(MVREF_BUILD)/reports/scan_chains.txt \
	  --work $(MVREF_BUILD)/scan_flush --timeout 1800 | tee $(MVREF_BUILD)/reports/scan_flush.txt

# Each mode's models against the routed block under that mode's SDC; both run, and either fails it.
views-check: views
	@mkdir -p $(LOGS)
	@status=0; \
	python3 scripts/check_views.py --netlist $(VIEWS)/mvref.v --spef '$(VIEWS)/mvref_{corner}.spef' --lef $(VIEWS)/mvref.lef \
	  --sdc $(VIEW_SDC_FILE) --model '$(VIEWS)/mvref_{corner}.lib' --early-model '$(VIEWS)/mvref_{corner}_early.lib' \
	  --library 'mvref_{corner}' --limit $(VIEW_LIMIT) --threads $(NUM_CORES) \
	  --work $(MVREF_BUILD)/views_check/func --report $(MVREF_BUILD)/reports/views_check_func.txt 2>&1 | tee $(LOGS)/views_check_func.log || status=1; \
	python3 scripts/check_views.py --netlist $(VIEWS)/mvref.v --spef '$(VIEWS)/mvref_{corner}.spef' --lef $(VIEWS)/mvref.lef \
	  --sdc $(VIEW_SHIFT_SDC_FILE) --model '$(VIEWS)/mvref_{corner}_shift.lib' --early-model '$(VIEWS)/mvref_{corner}_shift_early.lib' \
	  --library 'mvref_{corner}_shift' --limit $(VIEW_LIMIT) --threads $(NUM_CORES) \
	  --work $(MVREF_BUILD)/views_check/shift --report $(MVREF_BUILD)/reports/views_check_shift.txt 2>&1 | tee $(LOGS)/views_check_shift.log || status=1; \
	exit $$status

# The script needs a Python with the klayout module.
abutment:
	@mkdir -p $(MVREF_BUILD)/reports/abutment
	$(PYTHON_EXE) scripts/abutment.py --gds $(MVREF_BUILD)/6_final.gds --def $(ORFS_RESULTS)/6_final.def \
	  --work $(MVREF_BUILD)/reports/abutment | tee $(MVREF_BUILD)/reports/abutment.txt

# Proof that the surviving mutant of the context read step changes no output. MUTATION selects
# another mutant of the same line, to see the check fail.
MUTATION ?= age_bit2_stuck0
mutant-proofs:
	python3 tests/formal/mutant_proof.py --mutation $(MUTATION) --work $(MVREF_BUILD)/mutant_proofs/$(MUTATION)

# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := floorplan-final clock-report vt-share reset-x scan-flush views-check abutment mutant-proofs
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The own checks run beside the sign-off on the cores that it leaves free (each takes one or two),
# and their output goes to logs/own_checks.log.
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks NUM_CORES=2 > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/mvref.toml --record -j $(SIGNOFF_CORES) || status=1; \
	wait $$own || status=1; \
	tail -n 3 $(LOGS)/own_checks.log; \
	exit $$status
