SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
VIEW_EXE ?= openroad

# synthesis, one run a level
synth_cmd = $(SYNTH_EXE) --run-record $$LEVEL_DIR/reports/synth.run.json tools/synth.tcl \
  > $$LEVEL_DIR/logs/synth.log 2>&1

# layout, one session a stage; the script reads the previous stage's database,
# and the hooks hold what is laypnr's own
LAYOUT_HOOKS = tools/layout_hooks.tcl
layout_cmd = mkdir -p $$LEVEL_DIR/logs && LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_EXE) -exit flow/$(1).tcl > $$LEVEL_DIR/logs/$(1)$(2).log 2>&1

# pictures come from the DEF, since the viewer cannot read the layout database
picture_cmd = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -gui -exit flow/picture.tcl \
  > $$LEVEL_DIR/logs/picture.log 2>&1

# the own checks of the final layout run in the layout tool's timer
CHECK_RUN = $(LAYOUT_EXE) -exit
