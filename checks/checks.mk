# checks of the final layout against the targets that sign-off leaves out

CHECK_RUN ?= $(LAYOUT_EXE) -exit
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_PYTHON ?= python3
CHECK_THREADS ?= 4

# inputs and results, by default the flow's final views
CHECK_STAGE ?= final
CHECK_INPUTS ?= $(BUILD)
CHECK_PARTITION_INPUTS ?= $(CHECK_INPUTS)
CHECK_CONSTRAINTS_DIR ?= constraints
CHECK_FLAT_CONSTRAINTS ?= checks
CHECK_OUT ?= $(BUILD)

# targets of the specification
CORE_INSERTION_PS ?= 650
CORE_SKEW_PS ?= 60
LEVELS_SKEW_PS ?= 120
RX_INSERTION_PS ?= 380
RX_SKEW_PS ?= 60
HOLD_SLACK_PS ?= 0
HOLD_BUFFER_PCT ?= 7
SLVT_PCT ?= 32
client_partition_UTILIZATION_PCT ?= 70
skeena_map_UTILIZATION_PCT ?= 62

CHECK_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
client_partition_CHECK_LEFS = $(CHECK_CELL_LEFS)
skeena_map_CHECK_LEFS = $(CHECK_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/client_partition.lef

CHECKS = clocks clock_slew hold_typical hold_buffers slvt utilization
CHECK_CORNERS = slow typical fast

# sessions of each check, as corner:mode
clocks_SESSIONS = $(foreach corner,$(CHECK_CORNERS),$(corner):func)
clock_slew_SESSIONS = $(foreach corner,$(CHECK_CORNERS),$(corner):func $(corner):shift)
hold_typical_SESSIONS = typical:func typical:shift
hold_buffers_SESSIONS = fast:func
slvt_SESSIONS = typical:func
flat_SESSIONS = $(clock_slew_SESSIONS)

CHECK_TARGETS_ENV = export CORE_INSERTION_PS=$(CORE_INSERTION_PS) CORE_SKEW_PS=$(CORE_SKEW_PS) \
  LEVELS_SKEW_PS=$(LEVELS_SKEW_PS) RX_INSERTION_PS=$(RX_INSERTION_PS) RX_SKEW_PS=$(RX_SKEW_PS) \
  HOLD_SLACK_PS=$(HOLD_SLACK_PS) HOLD_BUFFER_PCT=$(HOLD_BUFFER_PCT) SLVT_PCT=$(SLVT_PCT);

.PHONY: checks checks-selftest check-flat

define check_rules
$(1)_CHECK_ENV = $(CHECK_TARGETS_ENV) export LEVEL=$(1) LEVEL_DIR=$(CHECK_OUT)/$(1) THREADS=$(CHECK_THREADS) \
  CHECK_RUN="$(CHECK_RUN)" CHECK_NETLIST=$(CHECK_INPUTS)/$(1)/$(CHECK_STAGE).v \
  CHECK_SPEF=$(CHECK_INPUTS)/$(1)/$(CHECK_STAGE).spef CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS_DIR)/$(1) \
  CHECK_HOLD_LIST=$(CHECK_INPUTS)/$(1)/hold_cells.txt;

.PHONY: $(foreach check,$(CHECKS),$(1)-check-$(check))

$(foreach check,$(filter-out utilization,$(CHECKS)),$(1)-check-$(check)):
	@$$($(1)_CHECK_ENV) bash checks/sessions.sh $$(@:$(1)-check-%=%) \
	  $(CHECK_OUT)/$(1)/reports/check_$$(@:$(1)-check-%=%).txt $(CHECK_OUT)/$(1)/logs \
	  $$($$(@:$(1)-check-%=%)_SESSIONS)

$(1)-check-utilization:
	@$(CHECK_PYTHON) checks/utilization.py --level $(1) --def $(CHECK_INPUTS)/$(1)/$(CHECK_STAGE).def \
	  $$(foreach lef,$$($(1)_CHECK_LEFS),--lef $$(lef)) --target $$($(1)_UTILIZATION_PCT) \
	  --report $(CHECK_OUT)/$(1)/reports/check_utilization.txt
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# the top and each copy of the partition as netlists, each with its own parasitics
check-flat:
	@$(skeena_map_CHECK_ENV) export CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_INPUTS)/client_partition/$(CHECK_STAGE).v \
	  CHECK_PARTITION_SPEF=$(CHECK_PARTITION_INPUTS)/client_partition/$(CHECK_STAGE).spef \
	  CHECK_FLAT_CONSTRAINTS=$(CHECK_FLAT_CONSTRAINTS); \
	  bash checks/sessions.sh flat $(CHECK_OUT)/skeena_map/reports/check_flat.txt $(CHECK_OUT)/skeena_map/logs \
	  $(flat_SESSIONS)

# every check runs, and any miss fails the whole
ALL_CHECKS = $(foreach level,$(LEVELS),$(foreach check,$(CHECKS),$(level)-check-$(check))) check-flat

checks:
	@failed=""; \
	for target in $(ALL_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# each check on a small case that must pass and on one that must fail with
# the figure named; tests/checks holds the cases
SELFTEST = tests/checks
SELFTEST_OUT = $(BUILD)/checks_selftest
SELFTEST_SETTINGS = CHECK_CONSTRAINTS_DIR=$(SELFTEST)/constraints CHECK_FLAT_CONSTRAINTS=$(SELFTEST)/constraints \
  CHECK_PARTITION_INPUTS=$(SELFTEST)/good

# target, case, figure that must fail (empty: must pass), and settings of the case
SELFTEST_CASES = \
  client_partition-check-clocks:good:: \
  client_partition-check-clocks:late_clock:core_clk.insertion.at.SS: \
  client_partition-check-clock_slew:good:: \
  client_partition-check-clock_slew:good:core_clk.clock.path.slew.at.SS.in.func:CHECK_CONSTRAINTS_DIR=$(SELFTEST)/tight_slew \
  client_partition-check-hold_typical:good:: \
  client_partition-check-hold_typical:late_clock:worst.hold.slack.at.TT.in.func: \
  client_partition-check-hold_buffers:good:: \
  client_partition-check-hold_buffers:hold_heavy:hold.cell.area: \
  client_partition-check-slvt:good:: \
  client_partition-check-slvt:hold_heavy:SLVT.share: \
  client_partition-check-utilization:good:: \
  client_partition-check-utilization:full:utilization: \
  client_partition-check-clocks:missing:inputs: \
  client_partition-check-clocks:broken:clocks.at.slow.in.func: \
  client_partition-check-utilization:missing:inputs: \
  check-flat:good:: \
  check-flat:late_partition:flat.core_clk.skew.across.levels.at.SS: \
  check-flat:late_partition:flat.hold.slack.at.SS.in.func: \
  check-flat:missing:inputs:

checks-selftest:
	@mkdir -p $(SELFTEST_OUT); \
	failed=""; \
	index=0; \
	for entry in $(SELFTEST_CASES); do \
	  target=$${entry%%:*}; rest=$${entry#*:}; \
	  case=$${rest%%:*}; rest=$${rest#*:}; \
	  figure=$$(echo $${rest%%:*} | tr . ' '); settings=$${rest#*:}; \
	  index=$$((index + 1)); out=$(SELFTEST_OUT)/$$index-$$case; \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target $(SELFTEST_SETTINGS) CHECK_INPUTS=$(SELFTEST)/$$case CHECK_OUT=$$out $$settings \
	    > $$out.log 2>&1; \
	  code=$$?; \
	  if [ -z "$$figure" ]; then \
	    if [ $$code -eq 0 ]; then verdict=passed; else verdict=wrong; fi; want="pass"; \
	  elif [ $$code -ne 0 ] && grep -q " $$figure: .*FAIL$$" $$out.log; then \
	    verdict=failed; want="fail on $$figure"; \
	  else \
	    verdict=wrong; want="fail on $$figure"; \
	  fi; \
	  echo "$$target on $$case$${settings:+ with $$settings}: $$verdict (should $$want)"; \
	  if [ $$verdict = wrong ]; then failed="$$failed $$target:$$case"; tail -5 $$out.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest failed:$$failed"; exit 1; fi; \
	echo "checks-selftest: every check passed its good case and failed its bad one"
