LEVELS = client_partition skeena_map
STAGES = floorplan pdn scan_swap place_global scan_stitch place_repair
CORNERS = SS TT FF

BUILD = build
THREADS = 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PARTITION_VIEWS = $(BUILD)/client_partition/abstract

SDC_HELPERS = /opt/signoff
PYTHON_EXE ?= python3
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export PLATFORM_DIR THREADS PARTITION_VIEWS SDC_HELPERS

.DEFAULT_GOAL := help
include tools/flow.mk
include checks/checks.mk
include tools/bench.mk
include tools/equiv.mk

RTL_DIR = rtl
RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
client_partition_RTL = $(RTL_DIR)/client_partition.sv $(sort $(wildcard $(RTL_DIR)/part_*.sv)) \
  $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/reset_select.sv $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/clock_gate.sv
skeena_map_RTL = $(RTL)
FLOW_COMMON = flow/common.tcl $(LAYOUT_HOOKS)

# synthesis settings by level
client_partition_KEEP = part_ingress
client_partition_BOXES =
client_partition_MACRO_LIBS =
client_partition_MACRO_LEFS =
skeena_map_KEEP =
skeena_map_BOXES = client_partition
skeena_map_MACRO_LIBS = $(PARTITION_VIEWS)/client_partition_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
skeena_map_MACRO_LEFS = $(PARTITION_VIEWS)/client_partition.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
client_partition_GDS =
skeena_map_GDS = $(BUILD)/client_partition/final.gds
client_partition_EMPTY_GDS =
skeena_map_EMPTY_GDS = fakeregfile_128x64
client_partition_UNITS =
skeena_map_UNITS = gmp_engine
client_partition_CLOCK_GATING = 0
skeena_map_CLOCK_GATING = 1
SLVT_PRICE = 0.04

# the last routed database: the top's router leaves violations over the srams,
# which a scripted ECO routes again, and a second ECO mends hold on
# sign-off's own parasitics of that layout
client_partition_ROUTED = route
skeena_map_ROUTED = eco_hold

# the top is laid out against the partition's abstract
PARTITION_ABSTRACT = $(PARTITION_VIEWS)/client_partition.lef \
  $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)/client_partition_$(corner).lib)
client_partition_VIEWS =
skeena_map_VIEWS = $(PARTITION_ABSTRACT)

.PHONY: help all ci ci-checks signoff synth place abstract picture pictures FORCE
.DELETE_ON_ERROR:

help:
	@echo "make synth            synthesize both levels"
	@echo "make place            run both levels through placement and timing repair"
	@echo "make abstract         write the partition's LEF and Liberty views"
	@echo "make picture          draw the placed layout of each level"
	@echo "make pictures         copy the drawings, reduced, into runs/pictures for the records"
	@echo "make all              all of the above, and the partition through detailed routing to GDS"
	@echo "make ci               the flow as far as it goes, then the checks of every landing"
	@echo "make signoff          every level to GDS, then sign-off and the own checks of each level"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff"
	@echo "make LEVEL-STAGE      one stage of one level, and what it needs"
	@echo "                      levels: $(LEVELS)"
	@echo "                      stages: synth $(STAGES) abstract picture"
	@echo "                      and, outside all: cts route_global route eco eco_hold final gds"
	@echo "make ABSTRACT_SOURCE=cts ...   write the partition abstract from its clock tree, not its routed layout"
	@echo "make clean-LEVEL      remove the build folder of a level"
	@echo "make checks           the project's own checks of the final layout of both levels"
	@echo "make LEVEL-check-NAME one of them: $(CHECKS); make check-flat for both levels together"
	@echo "make checks-selftest  each own check on a small case that it must fail"
	@echo "make LEVEL-equiv, make equiv   prove each level's last layout netlist equal to its RTL"
	@echo "make equiv-selftest   the same check on a netlist with one gate changed, which has to fail"
	@echo "A stage runs again only when the content of one of its inputs changes."

all: place client_partition-gds abstract picture

# the partition is routed and the top placed, while sign-off's function
# checks run beside the layout
ci:
	bash scripts/ci.sh

ci-checks: all
	bash scripts/ci_checks.sh

# every level to GDS, sign-off at each level and the own checks; outside CI
signoff:
	bash scripts/signoff_all.sh

synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-place_repair)
abstract: client_partition-abstract
picture: $(foreach level,$(LEVELS),$(level)-picture)

# the committed drawings are the flow's, reduced to 800 pixels wide
pictures: picture $(foreach level,$(LEVELS),$(level)-picture_final)
	mkdir -p runs/pictures
	$(foreach level,$(LEVELS),convert $(BUILD)/$(level)/picture_place.png -resize 800x -colors 64 runs/pictures/$(level)_place.png;)
	$(foreach level,$(LEVELS),test ! -f $(BUILD)/$(level)/picture_final.png || convert $(BUILD)/$(level)/picture_final.png -resize 800x -colors 64 runs/pictures/$(level)_final.png;)

clean-%:
	rm -rf $(BUILD)/$*

# a stage's stamp is rewritten only when its inputs read otherwise,
# so that make goes by content and not by dates
define stamp_recipe
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo "settings: $(STAMP_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
$(1)_SDC = constraints/$(1)/func.sdc
$(1)_ENV = export LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC=$$($(1)_SDC) SHIFT_SDC=constraints/$(1)/shift.sdc;

$(1)_SYNTH_SETTINGS = keep=$$($(1)_KEEP) units=$$($(1)_UNITS) boxes=$$($(1)_BOXES) gating=$$($(1)_CLOCK_GATING) slvt_price=$(SLVT_PRICE)

$(BUILD)/$(1)/synth.md5: private STAMP_SETTINGS = $$($(1)_SYNTH_SETTINGS)
$(BUILD)/$(1)/synth.md5: $$($(1)_RTL) tools/synth.tcl $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.md5
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$($(1)_ENV) export RTL_FILES="$$($(1)_RTL)" KEEP_MODULES="$$($(1)_KEEP)" UNIT_MODULES="$$($(1)_UNITS)" BLACK_BOXES="$$($(1)_BOXES)" \
	  MACRO_LIBS="$$($(1)_MACRO_LIBS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  SLVT_PRICE=$(SLVT_PRICE) CLOCK_GATING=$$($(1)_CLOCK_GATING); $$(synth_cmd)

$(1)-synth: $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/floorplan.md5: $(BUILD)/$(1)/synth.v flow/floorplan.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) $$($(1)_VIEWS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/pdn.md5: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/scan_swap.md5: $(BUILD)/$(1)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/place_global.md5: $(BUILD)/$(1)/scan_swap.odb flow/place_global.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/scan_stitch.md5: $(BUILD)/$(1)/place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/place_repair.md5: $(BUILD)/$(1)/scan_stitch.odb flow/place_repair.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.md5
	$$($(1)_ENV) $$(call layout_cmd,floorplan)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.md5
	$$($(1)_ENV) $$(call layout_cmd,pdn)
$(BUILD)/$(1)/scan_swap.odb: $(BUILD)/$(1)/scan_swap.md5
	$$($(1)_ENV) $$(call layout_cmd,scan_swap)
$(BUILD)/$(1)/place_global.odb: $(BUILD)/$(1)/place_global.md5
	$$($(1)_ENV) $$(call layout_cmd,place_global)
$(BUILD)/$(1)/scan_stitch.odb: $(BUILD)/$(1)/scan_stitch.md5
	$$($(1)_ENV) $$(call layout_cmd,scan_stitch)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place_repair.md5
	$$($(1)_ENV) $$(call layout_cmd,place_repair)

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-scan_swap: $(BUILD)/$(1)/scan_swap.odb
$(1)-place_global: $(BUILD)/$(1)/place_global.odb
$(1)-scan_stitch: $(BUILD)/$(1)/scan_stitch.odb
$(1)-place_repair: $(BUILD)/$(1)/place.odb

$(BUILD)/$(1)/picture.md5: $(BUILD)/$(1)/place.odb flow/picture.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/picture_place.png: $(BUILD)/$(1)/picture.md5
	$$($(1)_ENV) export PICTURE_STAGE=place; $$(picture_cmd)

$(BUILD)/$(1)/picture_final.png: $(BUILD)/$(1)/final.odb flow/picture.tcl
	$$($(1)_ENV) export PICTURE_STAGE=final; $$(picture_cmd)

$(1)-picture: $(BUILD)/$(1)/picture_place.png
$(1)-picture_final: $(BUILD)/$(1)/picture_final.png

# clock tree and global route, not yet part of all
$(BUILD)/$(1)/cts.md5: $(BUILD)/$(1)/place.odb flow/cts.tcl flow/clock_trunk.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc $$($(1)_VIEWS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/route_global.md5: $(BUILD)/$(1)/cts.odb flow/route_global.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc $$($(1)_VIEWS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.md5
	$$($(1)_ENV) $$(call layout_cmd,cts)
$(BUILD)/$(1)/route_global.odb: $(BUILD)/$(1)/route_global.md5
	$$($(1)_ENV) $$(call layout_cmd,route_global)

$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route_global: $(BUILD)/$(1)/route_global.odb

# detailed route, then the final views and parasitics
$(BUILD)/$(1)/route.md5: $(BUILD)/$(1)/route_global.odb flow/route.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc $$($(1)_VIEWS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/eco.md5: $(BUILD)/$(1)/route.odb flow/eco.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc $$($(1)_VIEWS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/final.md5: $(BUILD)/$(1)/$$($(1)_ROUTED).odb flow/final.tcl $(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) constraints/$(1)/shift.sdc $$($(1)_VIEWS) FORCE
	$$(stamp_recipe)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.md5
	$$($(1)_ENV) $$(call layout_cmd,route)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.md5
	$$($(1)_ENV) $$(call layout_cmd,eco)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.md5
	$$($(1)_ENV) export ROUTED_STAGE=$$($(1)_ROUTED); $$(call layout_cmd,final)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds_merge.py $$($(1)_GDS)
	$(PYTHON_EXE) flow/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/$(1)/final.def $$@ \
	  --lef $(CELL_LEFS) $$($(1)_MACRO_LEFS) --gds $(CELL_GDS) $$($(1)_GDS) --empty $$($(1)_EMPTY_GDS) \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || (cat $(BUILD)/$(1)/logs/gds.log; exit 1)

$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# sign-off extracts the top's ECO layout, and the hold ECO reads those parasitics
SIGNOFF_PARASITICS = $(BUILD)/signoff/skeena_map.eco_parasitics/parasitics

$(BUILD)/skeena_map/eco_parasitics.md5: $(BUILD)/skeena_map/eco.odb signoff/skeena_map.toml FORCE
	$(stamp_recipe)

$(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef &: $(BUILD)/skeena_map/eco_parasitics.md5
	signoff run signoff/skeena_map.toml --only parasitics -D def_stage=eco -j 1 \
	  --out $(BUILD)/signoff/skeena_map.eco_parasitics > $(BUILD)/signoff/skeena_map.eco_parasitics.log 2>&1

$(BUILD)/skeena_map/eco_hold.md5: $(BUILD)/skeena_map/eco.odb flow/eco_hold_room.tcl flow/eco_hold.tcl $(FLOW_COMMON) flow/skeena_map.tcl \
  $(skeena_map_SDC) constraints/skeena_map/shift.sdc $(skeena_map_VIEWS) $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef FORCE
	$(stamp_recipe)

$(BUILD)/skeena_map/eco_hold.odb: $(BUILD)/skeena_map/eco_hold.md5
	$(skeena_map_ENV) export SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS); $(call layout_cmd,eco_hold_room)
	$(skeena_map_ENV) export SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS); $(call layout_cmd,eco_hold)

skeena_map-eco_hold: $(BUILD)/skeena_map/eco_hold.odb

# partition abstract: one session a corner, so that each view holds its own corner alone.
# it is written from the routed partition with its extracted parasitics;
# ABSTRACT_SOURCE=place or cts lets the top start before the partition routes
ABSTRACT_SOURCE = final
export ABSTRACT_SOURCE

$(BUILD)/client_partition/abstract.md5: $(BUILD)/client_partition/$(ABSTRACT_SOURCE).odb flow/abstract.tcl $(FLOW_COMMON) flow/client_partition.tcl $(client_partition_SDC) FORCE
	$(stamp_recipe)

$(PARTITION_VIEWS)/client_partition.lef: $(BUILD)/client_partition/abstract.md5
	@mkdir -p $(@D)
	$(client_partition_ENV) export VIEW=lef; $(call layout_cmd,abstract,_lef)

$(PARTITION_VIEWS)/client_partition_%.lib: $(BUILD)/client_partition/abstract.md5
	@mkdir -p $(@D)
	$(client_partition_ENV) export VIEW=$*; $(call layout_cmd,abstract,_$*)

client_partition-abstract: $(PARTITION_ABSTRACT)

# the top's own views, for the chip above it, from its routed layout
TOP_VIEWS = $(BUILD)/skeena_map/abstract
TOP_ABSTRACT = $(TOP_VIEWS)/skeena_map.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/skeena_map_$(corner).lib)

$(BUILD)/skeena_map/abstract.md5: $(BUILD)/skeena_map/final.odb flow/abstract.tcl $(FLOW_COMMON) flow/skeena_map.tcl $(skeena_map_SDC) FORCE
	$(stamp_recipe)

$(TOP_VIEWS)/skeena_map.lef: $(BUILD)/skeena_map/abstract.md5
	@mkdir -p $(@D)
	$(skeena_map_ENV) export VIEW=lef ABSTRACT_SOURCE=final; $(call layout_cmd,abstract,_lef)

$(TOP_VIEWS)/skeena_map_%.lib: $(BUILD)/skeena_map/abstract.md5
	@mkdir -p $(@D)
	$(skeena_map_ENV) export VIEW=$* ABSTRACT_SOURCE=final; $(call layout_cmd,abstract,_$*)

skeena_map-abstract: $(TOP_ABSTRACT)

# hand-off views of each level: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF = $(BUILD)/handoff
.PHONY: handoff $(foreach level,$(LEVELS),$(level)-handoff)
handoff: $(foreach level,$(LEVELS),$(level)-handoff)

client_partition-handoff: client_partition-gds client_partition-abstract
skeena_map-handoff: skeena_map-gds skeena_map-abstract

$(foreach level,$(LEVELS),$(level)-handoff):
	rm -rf $(HANDOFF)/$(@:-handoff=)
	mkdir -p $(HANDOFF)/$(@:-handoff=)
	cp $(BUILD)/$(@:-handoff=)/final.gds $(BUILD)/$(@:-handoff=)/final.v $(BUILD)/$(@:-handoff=)/final.spef \
	  $(BUILD)/$(@:-handoff=)/abstract/*.lef $(BUILD)/$(@:-handoff=)/abstract/*.lib \
	  constraints/$(@:-handoff=)/func.sdc constraints/$(@:-handoff=)/shift.sdc $(HANDOFF)/$(@:-handoff=)/
	@echo "hand-off views of $(@:-handoff=) in $(HANDOFF)/$(@:-handoff=)"
