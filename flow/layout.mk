# LAYOUT
# Stages per level, each from the database of the one before:
#   build/<level>/layout/1_floorplan  outline, macros, pins, taps, scan flops
#   build/<level>/layout/2_pdn        power grid
#   build/<level>/layout/3_place      placement, scan chains, repair, hand-off checks, congestion, and the
#                                     stitched netlist 3_place.v for the equivalence check
# Each stage saves an .odb for the next stage and a .def for pictures and sign-off. A stage reruns when the
# content of its inputs changes (see CONTENT STAMPS in the Makefile).
include tools/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_VT := RVT LVT SLVT
LAYOUT_CORNER := SS
VIEW_CORNERS := SS FF TT

# SRAM VIEWS FOR THE FLOW
# The kit's SRAM views do not mark the cell as a macro, so in the flow the SDC's mean clock arrival counted
# the SRAM clock pins among the tree's registers and took one of them as the port reference, 13 ps before
# the mean at FF, and hold repair padded every input port path for it. The flow reads copies marked as macros.
FLOW_VIEWS := $(BUILD)/flow_views
$(FLOW_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^cell(\($*\)) {/cell(\1) {\n    is_macro_cell : true;/' $< > $@
	@grep -q 'is_macro_cell : true' $@ || { echo "no cell $* in $<"; rm -f $@; exit 1; }

# LEVELS
LAYOUT_THREADS_dsp_cluster := 8
LAYOUT_THREADS_jinghu_dsp := 8
MACRO_LEF_dsp_cluster := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MACRO_LIB_dsp_cluster := $(FLOW_VIEWS)/fakeram7_256x32.lib
VIEWS := $(BUILD)/dsp_cluster/views
MACRO_LEF_jinghu_dsp := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(VIEWS)/dsp_cluster.lef
MACRO_LIB_jinghu_dsp := $(FLOW_VIEWS)/fakeram7_256x32.lib $(FLOW_VIEWS)/fakeram_256x128.lib \
	$(VIEWS)/dsp_cluster_$(LAYOUT_CORNER).lib
# A variant with SRAMs of its own (flow/variant.mk) reads their views in place of these, and the top reads the
# variant's own cluster views, from its folder.
$(foreach level,$(LEVELS),$(if $(VARIANT_SRAMS_$(level)),\
	$(eval MACRO_LEF_$(level) := $(foreach sram,$(VARIANT_SRAMS_$(level)),$(PLATFORM_DIR)/lef/$(sram).lef) $(filter $(VIEWS)/%,$(MACRO_LEF_$(level)))) \
	$(eval MACRO_LIB_$(level) := $(foreach sram,$(VARIANT_SRAMS_$(level)),$(FLOW_VIEWS)/$(sram).lib) $(filter $(VIEWS)/%,$(MACRO_LIB_$(level))))))
# The tile's supply pins are made after the grid, in a session of their own.
PDN_PINS_jinghu_dsp = $(call level_file,jinghu_dsp,supply_pins.tcl)

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEVEL=$(1) LAYOUT_VARIANT=$(VARIANT) LAYOUT_OUT=$(BUILD)/$(1)/layout \
	LAYOUT_THREADS=$(LAYOUT_THREADS_$(1)) LAYOUT_VT='$(LAYOUT_VT)' LAYOUT_CORNER=$(2) \
	LAYOUT_NETLIST=$(BUILD)/$(1)/synth/$(1).v LAYOUT_SDC=$(call level_sdc,$(1),func) \
	LAYOUT_MACRO_LEF='$(MACRO_LEF_$(1))' LAYOUT_MACRO_LIB='$(MACRO_LIB_$(1))'
layout_settings = $(PNR_VERSION) $(PLATFORM_DIR) $(LAYOUT_VT) $(LAYOUT_CORNER) $(LAYOUT_THREADS_$(1)) clk $(CLK_PERIOD_PS) ps

define layout_rules
LAYOUT_$(1) := $(BUILD)/$(1)/layout

$$(LAYOUT_$(1))/floorplan.sha256: FORCE $(BUILD)/$(1)/synth/$(1).v $$(MACRO_LEF_$(1)) $$(MACRO_LIB_$(1))
	@$$(call write_stamp,$(BUILD)/$(1)/synth/$(1).v $$(MACRO_LEF_$(1)) $$(MACRO_LIB_$(1)) $(call level_sdc,$(1),func) \
		flow/setup.tcl flow/floorplan.tcl flow/scan_insert.tcl $$(call level_settings,$(1)) $$(call level_file,$(1),floorplan.tcl) $$(wildcard $$(call level_file,$(1),pins.tcl)) $$(wildcard $$(call level_file,$(1),taps.tcl)),$$(call layout_settings,$(1)))

$$(LAYOUT_$(1))/1_floorplan.odb: $$(LAYOUT_$(1))/floorplan.sha256
	@echo "floorplan of $(1): $$(LAYOUT_$(1))/floorplan.log"
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) $$(call place_and_route,flow/floorplan.tcl,$$(LAYOUT_$(1))/floorplan.log) \
		|| { tail -n 20 $$(LAYOUT_$(1))/floorplan.log; exit 1; }

$$(LAYOUT_$(1))/pdn.sha256: FORCE $$(LAYOUT_$(1))/1_floorplan.odb
	@$$(call write_stamp,$$(LAYOUT_$(1))/1_floorplan.odb flow/setup.tcl flow/pdn.tcl $$(call level_settings,$(1)) \
		$$(call level_file,$(1),pdn.tcl) $$(wildcard $$(call level_file,$(1),regions.tcl)) $$(PDN_PINS_$(1)),$$(call layout_settings,$(1)))

$$(LAYOUT_$(1))/2_pdn.odb: $$(LAYOUT_$(1))/pdn.sha256
	@echo "power grid of $(1): $$(LAYOUT_$(1))/pdn.log"
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) $$(call place_and_route,flow/pdn.tcl,$$(LAYOUT_$(1))/pdn.log) \
		|| { tail -n 20 $$(LAYOUT_$(1))/pdn.log; exit 1; }
	@$$(if $$(PDN_PINS_$(1)),$$(call layout_env,$(1),$(LAYOUT_CORNER)) \
		$$(call place_and_route,$$(PDN_PINS_$(1)),$$(LAYOUT_$(1))/supply_pins.log) \
		|| { tail -n 20 $$(LAYOUT_$(1))/supply_pins.log; exit 1; })

$$(LAYOUT_$(1))/place.sha256: FORCE $$(LAYOUT_$(1))/2_pdn.odb
	@$$(call write_stamp,$$(LAYOUT_$(1))/2_pdn.odb $(call level_sdc,$(1),func) flow/setup.tcl flow/place.tcl \
		flow/scan_stitch.tcl flow/place_checks.tcl flow/spares.tcl flow/vt_policy.tcl $$(call level_settings,$(1)),$$(call layout_settings,$(1)))

$$(LAYOUT_$(1))/3_place.odb: $$(LAYOUT_$(1))/place.sha256
	@echo "placement of $(1): $$(LAYOUT_$(1))/place.log"
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) $$(call place_and_route,flow/place.tcl,$$(LAYOUT_$(1))/place.log) \
		|| { tail -n 20 $$(LAYOUT_$(1))/place.log; exit 1; }
	@grep -E '^(Design area|worst slack|tns)|^Net  |^Percentage drop|^Total |GRT-9011|^hand-off' $$(LAYOUT_$(1))/place.log

$$(LAYOUT_$(1))/3_place.v: $$(LAYOUT_$(1))/3_place.odb

$$(LAYOUT_$(1))/floorplan_check.passed: $$(LAYOUT_$(1))/3_place.odb scripts/check_floorplan.tcl scripts/layout_common.tcl
	@rm -f $$@
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) openroad -exit -no_init scripts/check_floorplan.tcl \
		> $$(LAYOUT_$(1))/floorplan_check.log 2>&1 || { cat $$(LAYOUT_$(1))/floorplan_check.log; exit 1; }
	@tail -n 1 $$(LAYOUT_$(1))/floorplan_check.log
	@touch $$@

# The same check before placement, on the power grid stage: the targets that a floorplan fixes, without the scan
# chains, which the place stage stitches, and without the cells that it places (SKIP lines in the log).
$$(LAYOUT_$(1))/floorplan_early_check.passed: $$(LAYOUT_$(1))/2_pdn.odb scripts/check_floorplan.tcl scripts/layout_common.tcl
	@rm -f $$@
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) CHECK_FLOORPLAN_STAGE=floorplan CHECK_DEF=$$(LAYOUT_$(1))/2_pdn.def \
		openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl > $$(LAYOUT_$(1))/floorplan_early_check.log 2>&1 \
		|| { cat $$(LAYOUT_$(1))/floorplan_early_check.log; exit 1; }
	@grep -E '^(SKIP|floorplan check)' $$(LAYOUT_$(1))/floorplan_early_check.log
	@touch $$@

$$(LAYOUT_$(1))/spares_check.passed: $$(LAYOUT_$(1))/3_place.odb scripts/check_spares.tcl scripts/layout_common.tcl $$(call level_settings,$(1))
	@rm -f $$@
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) openroad -exit -no_init scripts/check_spares.tcl \
		> $$(LAYOUT_$(1))/spares_check.log 2>&1 || { cat $$(LAYOUT_$(1))/spares_check.log; exit 1; }
	@sed -n '/^Spares of/,$$$$p' $$(LAYOUT_$(1))/spares_check.log
	@touch $$@

floorplan-$(1): $$(LAYOUT_$(1))/1_floorplan.odb
pdn-$(1): $$(LAYOUT_$(1))/2_pdn.odb
place-$(1): $$(LAYOUT_$(1))/3_place.odb
check-floorplan-$(1): $$(LAYOUT_$(1))/floorplan_check.passed
check-floorplan-early-$(1): $$(LAYOUT_$(1))/floorplan_early_check.passed
check-spares-$(1): $$(LAYOUT_$(1))/spares_check.passed
.PHONY: floorplan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1) check-floorplan-early-$(1) check-spares-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# PARTITION VIEWS
# The top reads the cluster as a block: its abstract, and a timing model for each corner, each written in a
# session of its own so that no corner's delays leak into another's. They come from the placed cluster for
# now, so every figure that rests on them is an estimate.
$(VIEWS)/views.sha256: FORCE $(LAYOUT_dsp_cluster)/3_place.odb
	@$(call write_stamp,$(LAYOUT_dsp_cluster)/3_place.odb $(call level_sdc,dsp_cluster,func) flow/setup.tcl \
		flow/views.tcl flow/write_views.tcl,$(call layout_settings,dsp_cluster) $(VIEW_CORNERS))

$(VIEWS)/dsp_cluster.lef: $(VIEWS)/views.sha256
	@mkdir -p $(VIEWS)
	@echo "views of dsp_cluster: $(VIEWS)"
	@for corner in $(VIEW_CORNERS); do \
		$(call layout_env,dsp_cluster,$$corner) LAYOUT_VIEWS=$(VIEWS) \
			$(call place_and_route,flow/views.tcl,$(VIEWS)/views_$$corner.log) \
			|| { tail -n 20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done

$(VIEWS)/dsp_cluster_$(LAYOUT_CORNER).lib: $(VIEWS)/dsp_cluster.lef

views-dsp_cluster: $(VIEWS)/dsp_cluster.lef
layout: place-dsp_cluster place-jinghu_dsp
.PHONY: views-dsp_cluster layout

# CHECK ON A BAD FLOORPLAN
# The floorplan check must fail on this hand-made cluster, with exactly the listed findings.
check-floorplan-bad:
	@mkdir -p $(BUILD)/dsp_cluster/layout
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) CHECK_DEF=tests/cases/floorplan_bad/dsp_cluster.def \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/dsp_cluster/layout/floorplan_bad.log 2>&1; \
		then echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep '^FAIL' $(BUILD)/dsp_cluster/layout/floorplan_bad.log | diff tests/cases/floorplan_bad/expected.txt - \
		&& echo "floorplan check fails the bad floorplan as expected"
.PHONY: check-floorplan-bad

# CHECK ON A BAD FLOORPLAN BEFORE PLACEMENT
# The floorplan check before placement (CHECK_FLOORPLAN_STAGE=floorplan) must fail on this hand-made column
# cluster (LAYOUT_VARIANT=col, whichever VARIANT make runs) with exactly the listed findings, none from its
# unstitched chains or its cells without a place, and with the SKIP lines that say what it leaves out.
check-floorplan-early-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) LAYOUT_VARIANT=col CHECK_FLOORPLAN_STAGE=floorplan \
		CHECK_DEF=tests/cases/floorplan_early_bad/dsp_cluster.def openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl \
		> $(CHECKS_DIR)/floorplan_early_bad.log 2>&1; then echo "floorplan check passed a bad floorplan before placement"; exit 1; fi
	@grep -E '^(FAIL|SKIP)' $(CHECKS_DIR)/floorplan_early_bad.log | diff tests/cases/floorplan_early_bad/expected.txt - \
		&& echo "floorplan check fails the bad floorplan before placement as expected"
.PHONY: check-floorplan-early-bad

# CHECK ON A BAD CORRIDOR
# The corridor's place and layers are held from the settings alone, and these must fail with exactly the
# listed findings.
check-corridor-bad:
	@mkdir -p $(BUILD)/jinghu_dsp/layout
	@if $(call layout_env,jinghu_dsp,$(LAYOUT_CORNER)) CHECK_DEF=none CHECK_SETTINGS=tests/cases/corridor_bad/settings.tcl \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/jinghu_dsp/layout/corridor_bad.log 2>&1; \
		then echo "floorplan check passed a bad corridor"; exit 1; fi
	@grep '^FAIL' $(BUILD)/jinghu_dsp/layout/corridor_bad.log | diff tests/cases/corridor_bad/expected.txt - \
		&& echo "floorplan check fails the bad corridor as expected"
.PHONY: check-corridor-bad

# CHECK ON BAD SPARES
# The spare check must fail on an edited copy of the placed cluster, with exactly the listed findings.
check-spares-bad: $(LAYOUT_dsp_cluster)/3_place.odb
	@mkdir -p $(LAYOUT_dsp_cluster)/spares_bad
	@python3 tests/cases/spares_bad/break_spares.py $(LAYOUT_dsp_cluster)/3_place.def $(LAYOUT_dsp_cluster)/spares_bad/3_place.def
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) CHECK_DEF=$(LAYOUT_dsp_cluster)/spares_bad/3_place.def \
		openroad -exit -no_init scripts/check_spares.tcl > $(LAYOUT_dsp_cluster)/spares_bad/check.log 2>&1; \
		then echo "the spare check passed bad spares"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_dsp_cluster)/spares_bad/check.log | diff tests/cases/spares_bad/expected.txt - \
		&& echo "the spare check fails the bad spares as expected"
.PHONY: check-spares-bad

# The spare check must hold spares used by change lists to them, on an edited copy of the placed cluster whose
# spares are joined as an ECO would join them, with exactly the listed findings.
SPARES_USED_BAD := $(LAYOUT_dsp_cluster)/spares_used_bad
check-spares-used-bad: $(LAYOUT_dsp_cluster)/3_place.odb
	@mkdir -p $(SPARES_USED_BAD)
	@python3 tests/cases/spares_used_bad/use_spares.py $(LAYOUT_dsp_cluster)/3_place.def $(SPARES_USED_BAD)/3_place.def
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) CHECK_DEF=$(SPARES_USED_BAD)/3_place.def \
		CHECK_CHANGES=tests/cases/spares_used_bad/dsp_cluster.changes openroad -exit -no_init scripts/check_spares.tcl \
		> $(SPARES_USED_BAD)/check.log 2>&1; then echo "the spare check passed spares that do not match the change list"; exit 1; fi
	@grep '^FAIL' $(SPARES_USED_BAD)/check.log | diff tests/cases/spares_used_bad/expected.txt - \
		&& echo "the spare check fails the spares that do not match the change list as expected"
.PHONY: check-spares-used-bad

# PICTURES
# A picture of each placed level for runs/, drawn from its DEF and reduced to a palette.
# $(call spare_picture,MACRO_LEF,DEF,WORK_PNG,WIDTH,PNG): a layout's spare groups marked, and the spares that an
# ECO uses in a second colour, drawn to WORK_PNG beside its log and quantized to PNG.
spare_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_MACRO_LEF='$(1)' IMAGE_DEF=$(2) \
	IMAGE_PNG=$(3) IMAGE_WIDTH=$(4) openroad -gui -no_init -exit scripts/spare_image.tcl > $(3:.png=.log) 2>&1 \
	|| { tail -n 5 $(3:.png=.log); exit 1; }; \
	pngquant --force --quality 50-90 --output $(5) $(3)

define picture_rules
runs/$(1)$(VARIANT_SUFFIX)_place.png: $$(LAYOUT_$(1))/3_place.odb scripts/layout_image.tcl scripts/layout_common.tcl
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_MACRO_LEF='$$(MACRO_LEF_$(1))' \
		IMAGE_DEF=$$(LAYOUT_$(1))/3_place.def IMAGE_PNG=$$(LAYOUT_$(1))/3_place.png IMAGE_WIDTH=$(2) \
		openroad -exit -no_init scripts/layout_image.tcl > $$(LAYOUT_$(1))/image.log 2>&1 \
		|| { tail -n 5 $$(LAYOUT_$(1))/image.log; exit 1; }
	@pngquant --force --quality 50-90 --output $$@ $$(LAYOUT_$(1))/3_place.png

runs/$(1)$(VARIANT_SUFFIX)_spares.png: $$(LAYOUT_$(1))/3_place.odb scripts/spare_image.tcl scripts/layout_common.tcl
	@$$(call spare_picture,$$(MACRO_LEF_$(1)),$$(LAYOUT_$(1))/3_place.def,$$(LAYOUT_$(1))/3_place_spares.png,$(2),$$@)
endef
$(eval $(call picture_rules,dsp_cluster,700))
$(eval $(call picture_rules,jinghu_dsp,1200))
pictures: $(foreach level,$(LEVELS),runs/$(level)$(VARIANT_SUFFIX)_place.png runs/$(level)$(VARIANT_SUFFIX)_spares.png)
.PHONY: pictures

# CHECKS AT PLACEMENT ON BAD INPUTS
# The place stage must stop on constraints that leave endpoints open and name what the design lacks, and its
# checks on overlapping, unfixed macros and an open supply pin.
check-place-bad: $(LAYOUT_dsp_cluster)/2_pdn.odb
	@rm -rf $(LAYOUT_dsp_cluster)/place_bad && mkdir -p $(LAYOUT_dsp_cluster)/place_bad
	@cp $(LAYOUT_dsp_cluster)/2_pdn.odb $(LAYOUT_dsp_cluster)/place_bad/
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) LAYOUT_OUT=$(LAYOUT_dsp_cluster)/place_bad \
		LAYOUT_SDC=tests/cases/place_checks_bad/dsp_cluster.sdc \
		$(call place_and_route,flow/place.tcl,$(LAYOUT_dsp_cluster)/place_bad/place.log); \
		then echo "the place stage passed bad constraints"; exit 1; fi
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) LAYOUT_OUT=$(LAYOUT_dsp_cluster)/place_bad \
		$(call place_and_route,tests/cases/place_checks_bad/macros_and_supplies.tcl,$(LAYOUT_dsp_cluster)/place_bad/macros.log); \
		then echo "the place checks passed overlapping macros and an open supply"; exit 1; fi
	@grep -h '^FAIL' $(LAYOUT_dsp_cluster)/place_bad/place.log $(LAYOUT_dsp_cluster)/place_bad/macros.log \
		| diff tests/cases/place_checks_bad/expected.txt - \
		&& echo "the place stage stops on bad constraints, macros and supplies as expected"
.PHONY: check-place-bad
