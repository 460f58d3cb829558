HOLD_REPORT := build/hold
HOLD_REPORT_LEVELS := bdf_group bdf_top
HOLD_REPORT_RELEASE := runs/hold_cells.rst
HOLD_REPORT_CASES := tests/cases/hold

.PHONY: hold-report hold-report-release hold-report-bad hold-report-database-bad hold-report-level-bad \
  hold-report-table-bad

# The levels are classified one after the other by the measurement step, each timed, and the report is written
# even when a level misses its limit.
hold-report:
	@status=0; \
	for level in $(HOLD_REPORT_LEVELS); do \
	  mkdir -p $(HOLD_REPORT)/$$level && rm -f $(HOLD_REPORT)/$$level/seconds; \
	  start=$$(date +%s); \
	  $(MAKE) -f scripts/measure.mk --no-print-directory measure-hold-$$level MEASURE=$(HOLD_REPORT) || status=1; \
	  echo $$(( $$(date +%s) - start )) > $(HOLD_REPORT)/$$level/seconds; \
	done; \
	scripts/hold_report.py --levels $(HOLD_REPORT_LEVELS) --tables $(HOLD_REPORT) \
	  --out $(HOLD_REPORT)/hold_cells.rst || status=1; \
	exit $$status

# the committed copy, from a report made on a clean checkout
hold-report-release:
	@test -f $(HOLD_REPORT)/hold_cells.rst || \
	  { echo "$@: FAIL, no report at $(HOLD_REPORT)/hold_cells.rst (make hold-report)"; exit 1; }
	@if tr '\n' ' ' < $(HOLD_REPORT)/hold_cells.rst | grep -q "uncommitted changes"; then \
	  echo "$@: FAIL, $(HOLD_REPORT)/hold_cells.rst was made with uncommitted changes"; exit 1; \
	fi
	@cp $(HOLD_REPORT)/hold_cells.rst $(HOLD_REPORT_RELEASE)
	@echo "$@: $(HOLD_REPORT_RELEASE) copied from $(HOLD_REPORT)/hold_cells.rst"

hold-report-bad: hold-report-database-bad hold-report-level-bad hold-report-table-bad

hold-report-database-bad:
	@mkdir -p $(HOLD_REPORT)/bad
	@$(call measure_bad,$(HOLD_REPORT)/bad/database.log,\
	  $(MAKE) -f scripts/hold.mk --no-print-directory hold-report MEASURE_STAGE=missing \
	    HOLD_REPORT=$(HOLD_REPORT)/bad/database,\
	  $(HOLD_REPORT_CASES)/database_missing.expected)

# a good partition table and no table of the top
hold-report-level-bad:
	@rm -rf $(HOLD_REPORT)/bad/level && mkdir -p $(HOLD_REPORT)/bad/level/bdf_group
	@cp $(HOLD_REPORT_CASES)/bdf_group.txt $(HOLD_REPORT)/bad/level/bdf_group/hold_cells.txt
	@echo 90 > $(HOLD_REPORT)/bad/level/bdf_group/seconds
	@$(call measure_bad,$(HOLD_REPORT)/bad/level.log,\
	  scripts/hold_report.py --levels bdf_group bdf_top --tables $(HOLD_REPORT)/bad/level \
	    --out $(HOLD_REPORT)/bad/level/hold_cells.rst,\
	  $(HOLD_REPORT_CASES)/level_missing.expected)

# the partition's table with a thousands separator in one area
hold-report-table-bad:
	@rm -rf $(HOLD_REPORT)/bad/table && mkdir -p $(HOLD_REPORT)/bad/table/bdf_group
	@sed 's/3962\.6/3,962.6/' $(HOLD_REPORT_CASES)/bdf_group.txt > $(HOLD_REPORT)/bad/table/bdf_group/hold_cells.txt
	@echo 90 > $(HOLD_REPORT)/bad/table/bdf_group/seconds
	@$(call measure_bad,$(HOLD_REPORT)/bad/table.log,\
	  scripts/hold_report.py --levels bdf_group --tables $(HOLD_REPORT)/bad/table \
	    --out $(HOLD_REPORT)/bad/table/hold_cells.rst,\
	  $(HOLD_REPORT_CASES)/table_unparsed.expected)

# measure_bad comes from the measurement targets, which the Makefile may have read already
ifeq ($(filter scripts/measure.mk,$(MAKEFILE_LIST)),)
include scripts/measure.mk
endif
