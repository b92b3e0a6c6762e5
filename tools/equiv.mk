# equivalence of each level's last layout netlist with its RTL, by eqcheck

EQUIV_EXE ?= eqcheck
EQUIV_PYTHON ?= python3
EQUIV_THREADS ?= 4

# cells at the slow corner, all three thresholds
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
client_partition_EQUIV_MACRO_LIBS =
skeena_map_EQUIV_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# fill and taps carry no function
EQUIV_PHYSICAL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)) TAPCELL_ASAP7_75t_R

# functional mode, and the scan outputs taken off both sides
EQUIV_HOLD = scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS = scan_out

client_partition_EQUIV_CLOCKS = core_clk rx_clk
skeena_map_EQUIV_CLOCKS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk

# the top's inferred clock gates are compared as the enables that they stand for
client_partition_EQUIV_SETTINGS =
skeena_map_EQUIV_SETTINGS = clock_gates=as_enables

# the top is too large for one proof: its engines are proved apart, each
# against its RTL, with their clocks
client_partition_EQUIV_UNITS =
skeena_map_EQUIV_UNITS = gmp_engine:clk

# wall-clock budgets in seconds, a proof. eqcheck shares its budget out
# between ways of searching: with 900 s the top's engine gave no answer after
# 780 s, and with 1800 s it was proved in 21 s
client_partition_EQUIV_BUDGET = 300
skeena_map_EQUIV_BUDGET = 1800

# the last stage that the layout has written, unless one is named (final, cts or place)
EQUIV_STAGE ?=

# level, work folder, report, extra options
equiv_cmd = $(EQUIV_PYTHON) tools/equiv/equiv.py --level $(1) --top $(1) --build $(BUILD) \
  --work $(2) --report $(3) --rtl $($(1)_RTL) --lib $(EQUIV_LIBS) $($(1)_EQUIV_MACRO_LIBS) \
  --box $($(1)_BOXES) --clock $($(1)_EQUIV_CLOCKS) --hold $(EQUIV_HOLD) \
  --remove-port $(EQUIV_REMOVED_PORTS) --physical-cell $(EQUIV_PHYSICAL_CELLS) \
  --stages $(BUILD)/$(1)/synth_stages --threads $(EQUIV_THREADS) --budget $($(1)_EQUIV_BUDGET) \
  --set $($(1)_EQUIV_SETTINGS) $(if $($(1)_EQUIV_UNITS),--units $($(1)_EQUIV_UNITS)) $(if $(EQUIV_STAGE),--stage $(EQUIV_STAGE)) \
  --synth-exe "$(SYNTH_EXE)" --layout-exe "$(LAYOUT_EXE) -exit" --equiv-exe "$(EQUIV_EXE)" $(4)

.PHONY: equiv equiv-selftest $(foreach level,$(LEVELS),$(level)-equiv $(level)-equiv-selftest)

# one level after the other, and both even if the first fails
EQUIV_MAKEFILE := $(firstword $(MAKEFILE_LIST))
equiv:
	@status=0; for level in $(LEVELS); do $(MAKE) -f $(EQUIV_MAKEFILE) --no-print-directory $$level-equiv || status=1; done; exit $$status

# the target builds nothing, so it runs after the flow
$(foreach level,$(LEVELS),$(level)-equiv): %-equiv:
	@$(call equiv_cmd,$*,$(BUILD)/$*/equiv,$(BUILD)/$*/reports/equiv.txt)

# a level's netlist with one inverter before an output made a buffer, which has to fail
equiv-selftest: client_partition-equiv-selftest

$(foreach level,$(LEVELS),$(level)-equiv-selftest): %-equiv-selftest:
	@$(call equiv_cmd,$*,$(BUILD)/$*/equiv_selftest,$(BUILD)/$*/reports/equiv_selftest.txt,--break-gate)
