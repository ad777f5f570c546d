# PRODUCT VARIANT
# VARIANT names the product that a make call builds: empty for the row product at 900 MHz (the frozen RTL with
# the clip flag, flow/variant.mk), 1ghz for the 1.0 GHz speed grade (the frozen RTL at 1.0 GHz in the row
# product's outline, pins and place in the row), col for the column derivative (the frozen RTL at 900 MHz, laid
# out for tiles stacked north to south), par for the parity derivative (the row product's RTL with a parity bit
# for each 16-bit half or slice of every SRAM word, at 900 MHz in the row tile's outline). A variant builds into
# a folder of its own (build/<variant>), reads its own layout settings and scripts
# where it has any (flow/<level>/<variant>.tcl, flow/<level>/<variant>/), and signs off with its own
# configurations, signoff/<level>-<variant>.toml, which include its locked limits. The clk period of the func
# mode is the variant's, from its locked limits, and reaches every tool that reads the constraints as
# CLK_PERIOD_PS (doc/constraints.rst).
VARIANT ?=
VARIANTS := 1ghz col par
# Release 1.3 called the variable GRADE; a call that still names it would build the row product unnoticed.
$(if $(GRADE),$(error GRADE is now VARIANT: call make VARIANT=$(GRADE) ...))
$(if $(filter-out $(VARIANTS),$(VARIANT)),$(error VARIANT=$(VARIANT) is not a product variant; the variants are: (none) $(VARIANTS)))
VARIANT_SUFFIX := $(if $(VARIANT),-$(VARIANT))
BUILD := build$(if $(VARIANT),/$(VARIANT))
VARIANT_LIMITS := signoff/dsp_cluster$(VARIANT_SUFFIX).limits.toml signoff/jinghu_dsp$(VARIANT_SUFFIX).limits.toml
export CLK_PERIOD_PS := $(shell python3 scripts/grade_period.py $(VARIANT_LIMITS))
$(if $(CLK_PERIOD_PS),,$(error no clk period from $(VARIANT_LIMITS)))
# Speed grades are the variants with a clock of their own; the others run at the row product's 900 MHz.
SPEED_GRADES := 1ghz
SPEED_GRADE := $(filter $(SPEED_GRADES),$(VARIANT))

# The row product's revisions 2 and 3 were metal-only ECOs of earlier layouts, built at commit 34482b4
# (flow/eco.mk, which this file no longer includes). Every product is now laid out from its RTL.
$(if $(REVISION),$(error REVISION=$(REVISION): the revisions were metal-only ECOs, built at commit 34482b4; every product is now laid out from its RTL, so call make without REVISION))

LEVELS := dsp_cluster jinghu_dsp
# A level's layout settings, and its variant's after them where the variant has any (flow/<level>/<variant>.tcl).
level_settings = flow/$(1)/settings.tcl $(if $(VARIANT),$(wildcard flow/$(1)/$(VARIANT).tcl))
# A level's own script NAME, or its variant's where the variant has one (flow/<level>/<variant>/NAME).
level_file = $(or $(if $(VARIANT),$(wildcard flow/$(1)/$(VARIANT)/$(2))),flow/$(1)/$(2))
PARTITIONS := dsp_cluster

.PHONY: all synth equiv lint model $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) \
	$(addprefix lint-,$(LEVELS))
all: synth

# BUILD FOLDER
# build/ is a link into a cache on the team's machines and a plain folder in a fresh clone.
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

# TOOLS
include tools/tools.mk

# VARIANTS WITH RTL OF THEIR OWN
include flow/variant.mk

# LAYOUT
include flow/layout.mk
include flow/backend.mk
# $(call corner_macro_libs,LEVEL,CORNER,FOLDER): the level's macro Liberty files for a session at CORNER, the
# routed cluster's view of that corner taken from FOLDER in place of the layout corner's view in $(VIEWS); the
# SRAMs' views stay the flow's. The port slack check and the hand-off both open the top this way.
corner_macro_libs = $(patsubst $(VIEWS)/%_$(LAYOUT_CORNER).lib,$(3)/%_$(2).lib,$(MACRO_LIB_$(1)))

# OWN CHECKS
include scripts/checks.mk

# SOURCES
# A level reads the files that its design description lists, or its own modules and wrappers before that exists.
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(2))
WRAPPERS := rtl/sram_256x32.sv rtl/sram_256x128.sv rtl/clock_gate.sv rtl/sync_2ff.sv
# FROZEN_RTL_<level> is the frozen RTL, which the own checks' bad cases edit whatever the variant.
FROZEN_RTL_dsp_cluster = $(call design_files,dsp_cluster,$(WRAPPERS) $(wildcard rtl/cluster_*.sv) rtl/dsp_cluster.sv)
FROZEN_RTL_jinghu_dsp = $(call design_files,jinghu_dsp,$(sort $(wildcard rtl/*.sv)))
RTL_dsp_cluster = $(FROZEN_RTL_dsp_cluster)
RTL_jinghu_dsp = $(FROZEN_RTL_jinghu_dsp)
# A product with RTL of its own reads the files of its own descriptions (flow/variant.mk), which every rule that
# reads RTL_<level> names as a prerequisite, so that they are made first.
ifneq ($(VARIANT_PATCHES),)
variant_files = $(if $(wildcard $(BUILD)/designs/$(1).json),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/designs/$(1).json),$(error \
	$(BUILD)/designs/$(1).json is missing: make VARIANT=$(VARIANT) sources))
RTL_dsp_cluster = $(call variant_files,dsp_cluster)
RTL_jinghu_dsp = $(call variant_files,jinghu_dsp)
endif
BLACKBOXES_dsp_cluster :=
BLACKBOXES_jinghu_dsp := $(PARTITIONS)

# The top is timed at the cluster pins by the routed cluster's slow view, so the cluster is routed first.
BLACKBOX_VIEWS_dsp_cluster :=
BLACKBOX_VIEWS_jinghu_dsp = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block)_SS.lib)
MODELS := $(wildcard tb/models/*.sv)
# A product with RTL of its own simulates the models of its patched copy.
ifneq ($(VARIANT_PATCHES),)
MODELS = $(wildcard $(VARIANT_SRC)/tb/models/*.sv)
endif

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's input files and settings. It is rewritten only when that content
# changes, so a stage reruns on new content and never on a touched or freshly checked-out file.
write_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.next && \
	if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

FORCE:

# SYNTHESIS
# Netlists for layout: build/<level>/synth/<level>.v
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE $$(BLACKBOX_VIEWS_$(1))
	@$$(call write_stamp,$$(RTL_$(1)) $$(BLACKBOX_VIEWS_$(1)) $(call level_sdc,$(1),func) tools/synth.tcl tools/tools.mk,\
		$$(TOOL_VERSIONS) $$(SLOW_LIBS) $$(SYNTH_LEFS) $$(BLACKBOXES_$(1)) clk $$(CLK_PERIOD_PS) ps)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@rm -f $$@
	@echo "synthesis of $(1): $(BUILD)/$(1)/synth/synth.log"
	@$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(call level_sdc,$(1),func),$$(RTL_$(1)),$$(BLACKBOXES_$(1)),$$(BLACKBOX_VIEWS_$(1))) \
		|| { tail -n 20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/results.rpt $(BUILD)/$(1)/synth/vt.rpt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
ifneq ($(VARIANT_PATCHES),)
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/synth/inputs.sha256 $(BUILD)/$(level)/equiv/inputs.sha256 lint-$(level): $(VARIANT_DESIGNS) $(VARIANT_SDCS)))
endif
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# EQUIVALENCE
# The netlist to prove is a variable, so that the same target proves the layout's scan netlist:
# make equiv-dsp_cluster NETLIST_dsp_cluster=build/dsp_cluster/<stage>/dsp_cluster.v
define equivalence_rules
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
HINTS_$(1) ?= $(BUILD)/$(1)/synth/stages

$(BUILD)/$(1)/equiv/inputs.sha256: FORCE $$(NETLIST_$(1))
	@$$(call write_stamp,$$(NETLIST_$(1)) $$(RTL_$(1)) $$(call equiv_inputs,$(1)) tools/tools.mk,\
		$$(TOOL_VERSIONS) $$(SLOW_LIBS) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/equiv/inputs.sha256
	@rm -f $$@
	@echo "equivalence of $(1): $$(NETLIST_$(1)) against its RTL"
	@$$(call prove_equal,$(1),$(BUILD)/$(1)/equiv/run,$$(NETLIST_$(1)),$$(HINTS_$(1)),$$(RTL_$(1)),$$(BLACKBOXES_$(1))) \
		|| { tail -n 5 $(BUILD)/$(1)/equiv/run/ref.log $(BUILD)/$(1)/equiv/run/equiv.out 2>/dev/null; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/equiv/run/equiv.out
	@echo '$$(NETLIST_$(1))' > $$@

equiv-$(1): $(BUILD)/$(1)/equiv/passed
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equiv: $(addprefix equiv-,$(LEVELS))

# LINT
define lint_rules
lint-$(1):
	@$$(call lint_rtl,$(1),$$(RTL_$(1)),$$(MODELS))
endef
$(foreach level,$(LEVELS),$(eval $(call lint_rules,$(level))))

lint: $(addprefix lint-,$(LEVELS))

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh
.PHONY: ci

# SIGN-OFF
# make signoff signs off the four products, one after the other:
#   make signoff-900mhz  builds every level of the row product from its RTL to GDS, runs the sign-off command on
#                        the cluster and then on the top (whose levels check reads the cluster's report), and the
#                        project's own checks, the spare checks and the abutment and seam checks on its layouts
#   make signoff-1ghz    builds the 1.0 GHz grade's levels from the frozen RTL and signs them off with
#                        signoff/<level>-1ghz.toml, with the own checks and the spare checks on its layouts
#   make signoff-col     builds the column derivative's levels from the frozen RTL and signs them off with
#                        signoff/<level>-col.toml, with the own checks and the spare checks on its layouts
#   make signoff-par     builds the parity derivative's levels from its patched RTL (flow/variant.mk) and signs
#                        them off with signoff/<level>-par.toml, whose top is held to the row product's final
#                        tile (pins, pin order, outline), with the own checks and the spare checks on its layouts
# make signoff-base signs off the layouts of the product that VARIANT names.
SIGNOFF_OUT_dsp_cluster := $(BUILD)/signoff_dsp_cluster
SIGNOFF_OUT_jinghu_dsp := $(BUILD)/signoff_jinghu_dsp

# SIGNOFF_ARGS=--record makes a run the record that later runs are compared with (runs/signoff.csv).
SIGNOFF_ARGS ?=

# A speed grade's design description is the level's with clk at the grade's period, in its clock and in every
# bench run, so that the bench and the gate-level runs of the grade's sign-off apply the grade's clock
# (scripts/grade_design.py). It is written anew on every call and replaced only when its content changes. The
# other variants run at 900 MHz and read the level's own description.
GRADE_DESIGNS := $(if $(SPEED_GRADE),$(foreach level,$(LEVELS),$(BUILD)/designs/$(level).json))
ifneq ($(SPEED_GRADE),)
$(BUILD)/designs/%.json: designs/%.json scripts/grade_design.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --design $< --period-ps $(CLK_PERIOD_PS) --out $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endif
grade-designs: $(GRADE_DESIGNS)
.PHONY: grade-designs

# A variant with RTL of its own signs off against its descriptions, constraints and sign-off includes
# (flow/variant.mk).
VARIANT_SIGNOFF_INPUTS := $(VARIANT_DESIGNS) $(VARIANT_SDCS) $(VARIANT_SIGNOFF_FILES)

signoff-dsp_cluster: gds-dsp_cluster $(GRADE_DESIGNS) $(VARIANT_SIGNOFF_INPUTS)
	signoff run signoff/dsp_cluster$(VARIANT_SUFFIX).toml --out $(SIGNOFF_OUT_dsp_cluster) $(SIGNOFF_ARGS)

signoff-jinghu_dsp: gds-jinghu_dsp $(GRADE_DESIGNS) $(VARIANT_SIGNOFF_INPUTS)
	signoff run signoff/jinghu_dsp$(VARIANT_SUFFIX).toml --out $(SIGNOFF_OUT_jinghu_dsp) $(SIGNOFF_ARGS)

signoff-base:
	$(MAKE) signoff-dsp_cluster
	$(MAKE) signoff-jinghu_dsp
	$(MAKE) checks CHECK_STAGE=final FINAL_LAYOUT=backend

# Each product's calls name its VARIANT, so that a variable on the command line reaches no other.
signoff-900mhz:
	$(MAKE) VARIANT= signoff-base
	$(MAKE) VARIANT= check-spares-dsp_cluster check-spares-jinghu_dsp check-abutment check-abutment-bad \
		check-abutment-edges-bad check-seam-bad

signoff-1ghz:
	$(MAKE) VARIANT=1ghz signoff-base
	$(MAKE) VARIANT=1ghz check-spares-dsp_cluster check-spares-jinghu_dsp

signoff-col:
	$(MAKE) VARIANT=col signoff-base
	$(MAKE) VARIANT=col check-spares-dsp_cluster check-spares-jinghu_dsp

# The parity derivative: each level, or both with the own checks and the spare checks on its layouts.
signoff-par-dsp_cluster:
	$(MAKE) VARIANT=par signoff-dsp_cluster

# The top's frozen check reads the row product's final tile.
signoff-par-jinghu_dsp:
	$(MAKE) VARIANT= gds-jinghu_dsp
	$(MAKE) VARIANT=par signoff-jinghu_dsp

signoff-par:
	$(MAKE) signoff-par-dsp_cluster
	$(MAKE) signoff-par-jinghu_dsp
	$(MAKE) VARIANT=par checks CHECK_STAGE=final FINAL_LAYOUT=backend
	$(MAKE) VARIANT=par check-spares-dsp_cluster check-spares-jinghu_dsp

# The row product first, since the parity derivative's top is held to its final tile.
signoff:
	$(MAKE) signoff-900mhz
	$(MAKE) signoff-1ghz
	$(MAKE) signoff-col
	$(MAKE) signoff-par
.PHONY: signoff signoff-900mhz signoff-1ghz signoff-col signoff-base signoff-dsp_cluster signoff-jinghu_dsp \
	signoff-par signoff-par-dsp_cluster signoff-par-jinghu_dsp

# HAND-OFF
# The set that chip integration takes, one folder a level in build/handoff: GDS, abstract, timing models at
# SS, TT and FF, the final netlist, a SPEF for each corner, a stand-alone SDC for each mode at each corner,
# the records of their checks, and at the top the flat timing of both levels. Each folder's manifest names
# the run, which make is told, and gives every file's sha256 and commit:
#   make handoff HANDOFF_RUN_dsp_cluster=cluster-route-3 HANDOFF_RUN_jinghu_dsp=top-route-5
# The routed layouts, the cluster's views and the flat timing logs are make variables, so that a kept set
# can be handed off too. A variant hands off its layouts in build/<variant>/handoff; the parity derivative's
# set also routes its tile beside the row product's (check-abutment-mixed), so the row product's set must be
# there. HANDOFF_COMMIT_<level> names the commit that a layout was built at.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_BACKEND_dsp_cluster ?= $(BUILD)/dsp_cluster/backend
HANDOFF_BACKEND_jinghu_dsp ?= $(BUILD)/jinghu_dsp/backend
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_FLAT_TIMING ?= $(CHECKS_DIR)/flat_timing
HANDOFF_COMMIT_dsp_cluster ?= HEAD
HANDOFF_COMMIT_jinghu_dsp ?= HEAD
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_SETTINGS = $(PNR_VERSION) $(PLATFORM_DIR) $(LAYOUT_VT) $(HANDOFF_CORNERS) $(HANDOFF_MODES)

# A path from the first port into its register and from the clock to the second is found at each corner.
HANDOFF_PORTS_dsp_cluster := link_in[0] link_out[0]
HANDOFF_PORTS_jinghu_dsp := s_in_data[0] s_out_data[0]

# $(call handoff_env,LEVEL,CORNER) opens the routed level at one corner, the top with the cluster's view
# of that corner.
handoff_env = $(call layout_env,$(1),$(2)) LAYOUT_OUT=$(HANDOFF_WORK)/$(1) LAYOUT_THREADS=$(HANDOFF_THREADS) \
	LAYOUT_MACRO_LEF='$(patsubst $(VIEWS)/%,$(HANDOFF_VIEWS)/%,$(MACRO_LEF_$(1)))' \
	LAYOUT_MACRO_LIB='$(call corner_macro_libs,$(1),$(2),$(HANDOFF_VIEWS))' \
	HANDOFF_DB=$(HANDOFF_BACKEND_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_BACKEND_$(1))/6_final_$(2).spef

# The databases and the cluster's abstract are named as prerequisites, since their rules also write the SPEF,
# netlist and models, and so are the SRAM views of the flow. Stamps follow the content of them all.
handoff_blocks_dsp_cluster :=
handoff_blocks_jinghu_dsp = $(HANDOFF_VIEWS)/dsp_cluster.lef
handoff_macro_views = $(filter-out $(VIEWS)/%,$(MACRO_LIB_$(1)))
handoff_layout = $(HANDOFF_BACKEND_$(1))/6_final.odb $(handoff_blocks_$(1)) $(handoff_macro_views)
handoff_inputs = $(HANDOFF_BACKEND_$(1))/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BACKEND_$(1))/6_final_$(corner).spef) \
	$(handoff_macro_views) \
	$(if $(handoff_blocks_$(1)),$(HANDOFF_VIEWS)/dsp_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/dsp_cluster_$(corner).lib))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc))

# STAND-ALONE CONSTRAINTS
# Each mode's SDC at each corner, with its port delays resolved against the routed tree (flow/handoff_sdc.tcl).
define handoff_sdc_stamp
$(HANDOFF_WORK)/$(1)/sdc.sha256: FORCE $$(call handoff_layout,$(1))
	@$$(call write_stamp,$$(call handoff_inputs,$(1)) $(foreach mode,$(HANDOFF_MODES),$(call level_sdc,$(1),$(mode))) \
		flow/setup.tcl $$(call level_settings,$(1)) flow/handoff_sdc.tcl,$(HANDOFF_SETTINGS))
endef

define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1)/sdc.sha256
	@mkdir -p $$(@D)
	@echo "stand-alone SDC of $(1) in $(2) at $(3): $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log"
	@$$(call handoff_env,$(1),$(3)) HANDOFF_SOURCE_SDC=$(call level_sdc,$(1),$(2)) HANDOFF_WRITTEN_SDC=$$@ \
		$$(call place_and_route,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log) \
		|| { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_stamp,$(level))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# TILE VIEWS
# The top's abstract and its model at each corner, each in a session of its own, from the func SDC of that
# corner without its driving cell (flow/tile_views.tcl).
TILE := $(HANDOFF)/jinghu_dsp
$(HANDOFF_WORK)/jinghu_dsp/views.sha256: FORCE $(call handoff_layout,jinghu_dsp) $(filter %.func.SS.sdc %.func.TT.sdc %.func.FF.sdc,$(call handoff_sdcs,jinghu_dsp))
	@$(call write_stamp,$(call handoff_inputs,jinghu_dsp) $(filter %.func.SS.sdc %.func.TT.sdc %.func.FF.sdc,$(call handoff_sdcs,jinghu_dsp)) \
		flow/setup.tcl $(call level_settings,jinghu_dsp) flow/tile_views.tcl flow/write_views.tcl,$(HANDOFF_SETTINGS))

define tile_view_rule
$(TILE)/jinghu_dsp_$(1).lib: $(HANDOFF_WORK)/jinghu_dsp/views.sha256
	@echo "timing model of jinghu_dsp at $(1): $(HANDOFF_WORK)/jinghu_dsp/views_$(1).log"
	@$$(call handoff_env,jinghu_dsp,$(1)) HANDOFF_VIEW_SDC=$(TILE)/jinghu_dsp.func.$(1).sdc HANDOFF_VIEWS_OUT=$(TILE) \
		$$(call place_and_route,flow/tile_views.tcl,$(HANDOFF_WORK)/jinghu_dsp/views_$(1).log) \
		|| { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/jinghu_dsp/views_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call tile_view_rule,$(corner))))
$(TILE)/jinghu_dsp.lef: $(TILE)/jinghu_dsp_SS.lib
TILE_VIEWS := $(TILE)/jinghu_dsp.lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/jinghu_dsp_$(corner).lib)

# COPIES
# Files taken as they are, each as SOURCE:NAME. A copy is refreshed whenever its content differs.
handoff_layout_copies = $(HANDOFF_BACKEND_$(1))/6_final.gds:$(1).gds $(HANDOFF_BACKEND_$(1))/6_final.v:$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BACKEND_$(1))/6_final_$(corner).spef:$(1)_$(corner).spef)
handoff_copies_dsp_cluster = $(call handoff_layout_copies,dsp_cluster) $(HANDOFF_VIEWS)/dsp_cluster.lef:dsp_cluster.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/dsp_cluster_$(corner).lib:dsp_cluster_$(corner).lib)
handoff_copies_jinghu_dsp = $(call handoff_layout_copies,jinghu_dsp) \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(HANDOFF_FLAT_TIMING)/$(corner)_$(mode).log:flat_timing_$(corner)_$(mode).log))
handoff_written_dsp_cluster = $(notdir $(call handoff_sdcs,dsp_cluster)) readback.txt sdc_comparison.txt
handoff_written_jinghu_dsp = $(notdir $(call handoff_sdcs,jinghu_dsp) $(TILE_VIEWS)) readback.txt sdc_comparison.txt

# A flat timing log is taken only if it passed and gives the sha256 of this set's netlists and SPEF as they are
# now, which it prints before it reads them.
flat_timing_files = $(HANDOFF_BACKEND_jinghu_dsp)/6_final.v $(HANDOFF_BACKEND_dsp_cluster)/6_final.v \
	$(HANDOFF_BACKEND_jinghu_dsp)/6_final_$(1).spef $(HANDOFF_BACKEND_dsp_cluster)/6_final_$(1).spef
check_flat_log = test -f $(1) || { echo "hand-off FAIL: $(1) is missing (make check-flat-timing)"; exit 1; }; \
	grep -q '^FLAT TIMING PASS' $(1) || { echo "hand-off FAIL: $(1) does not pass"; exit 1; }; \
	for file in $(2); do \
		test -f $$file || { echo "hand-off FAIL: $$file is missing"; exit 1; }; \
		recorded=$$(awk -v path="$$(realpath $$file)" '$$1 == "sha256" && $$3 == path {print $$2}' $(1)); \
		test -n "$$recorded" || { echo "hand-off FAIL: $(1): no sha256 of $$file"; exit 1; }; \
		test "$$recorded" = "$$(sha256sum < $$file | cut -c1-64)" \
			|| { echo "hand-off FAIL: $(1): the sha256 of $$file differs"; exit 1; }; \
	done

handoff-files: $(foreach level,$(LEVELS),$(call handoff_layout,$(level)) $(HANDOFF_BACKEND_$(level))/6_final.gds \
	$(call handoff_sdcs,$(level))) $(TILE_VIEWS)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
		$(call check_flat_log,$(HANDOFF_FLAT_TIMING)/$(corner)_$(mode).log,$(call flat_timing_files,$(corner)));))
	@for level in $(LEVELS); do mkdir -p $(HANDOFF)/$$level $(HANDOFF_WORK)/$$level; \
		: > $(HANDOFF_WORK)/$$level/copied.txt; done
	@$(foreach level,$(LEVELS),for pair in $(handoff_copies_$(level)); do \
		source=$${pair%%:*}; file=$(HANDOFF)/$(level)/$${pair##*:}; \
		test -f $$source || { echo "hand-off FAIL: $$source is missing"; exit 1; }; \
		cmp -s $$source $$file || cp $$source $$file || exit 1; \
		echo "$${pair##*:} $$source" >> $(HANDOFF_WORK)/$(level)/copied.txt; \
	done;)

# READ-BACK
# Each level's abstract is read with the technology LEF and its models at every corner in a wrapper, where a
# path is found into the first register and out of the clock at each corner (scripts/check_handoff.tcl).
# $(call read_back,LEVEL,FOLDER,LOG)
read_back = mkdir -p $(dir $(3)) && PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CHECK_LEVEL=$(1) HANDOFF_CHECK_DIR=$(2) \
	HANDOFF_CHECK_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_CHECK_INPUT='$(word 1,$(HANDOFF_PORTS_$(1)))' \
	HANDOFF_CHECK_OUTPUT='$(word 2,$(HANDOFF_PORTS_$(1)))' HANDOFF_CHECK_WORK=$(dir $(3)) \
	HANDOFF_CHECK_THREADS=$(HANDOFF_THREADS) $(call place_and_route,scripts/check_handoff.tcl,$(3)); \
	grep -E '^(lef|liberty|path|FAIL|HANDOFF READ BACK)' $(3) || tail -n 20 $(3); grep -q '^HANDOFF READ BACK PASS' $(3)

check-handoff: handoff-files
	@failed=0; \
	$(foreach level,$(LEVELS),echo "read-back of $(level): $(HANDOFF_WORK)/$(level)/readback.log"; \
		if ($(call read_back,$(level),$(HANDOFF)/$(level),$(HANDOFF_WORK)/$(level)/readback.log)); \
		then { echo "Generated by make check-handoff (scripts/check_handoff.tcl): the read-back of $(level)'s views."; \
			grep -E '^(lef|liberty|path|HANDOFF READ BACK)' $(HANDOFF_WORK)/$(level)/readback.log; } > $(HANDOFF)/$(level)/readback.txt; \
		else rm -f $(HANDOFF)/$(level)/readback.txt; failed=1; fi;) \
	exit $$failed

# The check must fail on views broken in three ways: a model cut short, a model of the wrong corner and an
# abstract that lost a pin.
HANDOFF_BAD_VIEWS = $(HANDOFF_WORK)/bad_views
check-handoff-bad: handoff-files
	@rm -rf $(HANDOFF_BAD_VIEWS) && mkdir -p $(HANDOFF_BAD_VIEWS)
	@tests/cases/handoff_bad/break_views.sh $(HANDOFF) $(HANDOFF_BAD_VIEWS)
	@$(foreach level,$(LEVELS),if ($(call read_back,$(level),$(HANDOFF_BAD_VIEWS)/$(level),$(HANDOFF_BAD_VIEWS)/$(level)/readback.log)) \
		> /dev/null; then echo "the read-back passed broken views of $(level)"; exit 1; fi;)
	@cat $(foreach level,$(LEVELS),$(HANDOFF_BAD_VIEWS)/$(level)/readback.log) | grep -oE '^FAIL [^:]+' \
		| diff tests/cases/handoff_bad/expected.txt - \
		&& echo "the read-back fails the broken views as expected"

# SDC COMPARISON
# Each written SDC times its routed level as the source does, with the same session, to the ps
# (scripts/check_handoff_sdc.tcl).
# $(call compare_sdc,LEVEL,MODE,CORNER,WRITTEN_SDC,WORK_DIR)
compare_sdc = mkdir -p $(5) && \
	$(call handoff_env,$(1),$(3)) HANDOFF_TIMED_SDC=$(call level_sdc,$(1),$(2)) HANDOFF_FIGURES=$(5)/source_$(2)_$(3).tcl \
		$(call place_and_route,scripts/check_handoff_sdc.tcl,$(5)/source_$(2)_$(3).log) \
		|| { tail -n 20 $(5)/source_$(2)_$(3).log; exit 1; }; \
	$(call handoff_env,$(1),$(3)) HANDOFF_TIMED_SDC=$(4) HANDOFF_FIGURES=$(5)/written_$(2)_$(3).tcl \
		HANDOFF_SOURCE_FIGURES=$(5)/source_$(2)_$(3).tcl \
		$(call place_and_route,scripts/check_handoff_sdc.tcl,$(5)/written_$(2)_$(3).log); \
	grep -E '^(compare [a-z]+ [A-Z]+ (setup|hold) worst slack:|FAIL|HANDOFF SDC)' $(5)/written_$(2)_$(3).log \
		|| tail -n 20 $(5)/written_$(2)_$(3).log; \
	grep -q '^HANDOFF SDC PASS' $(5)/written_$(2)_$(3).log

check-handoff-sdc: $(call handoff_sdcs,dsp_cluster) $(call handoff_sdcs,jinghu_dsp)
	@failed=0; \
	$(foreach level,$(LEVELS),echo "SDC comparison of $(level): $(HANDOFF_WORK)/$(level)/compare"; \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
			($(call compare_sdc,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc,$(HANDOFF_WORK)/$(level)/compare)) \
			|| failed=1;)) \
		{ echo "Generated by make check-handoff-sdc (scripts/check_handoff_sdc.tcl): $(level) timed with each source and written SDC."; \
			cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/compare/written_$(mode)_$(corner).log)) \
			| grep -E '^(compare|HANDOFF SDC)'; } > $(HANDOFF)/$(level)/sdc_comparison.txt;) \
	if [ $$failed != 0 ]; then rm -f $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/sdc_comparison.txt); fi; \
	exit $$failed

# The comparison must fail on the cluster's written func SDC at SS without its clock uncertainty.
HANDOFF_BAD_SDC = $(HANDOFF_WORK)/bad_sdc
check-handoff-sdc-bad: $(HANDOFF)/dsp_cluster/dsp_cluster.func.SS.sdc
	@rm -rf $(HANDOFF_BAD_SDC) && mkdir -p $(HANDOFF_BAD_SDC)
	@sed -f tests/cases/handoff_sdc_bad/drop_uncertainty.sed $< > $(HANDOFF_BAD_SDC)/dsp_cluster.func.SS.sdc
	@if ($(call compare_sdc,dsp_cluster,func,SS,$(HANDOFF_BAD_SDC)/dsp_cluster.func.SS.sdc,$(HANDOFF_BAD_SDC))) > /dev/null; \
		then echo "the SDC comparison passed an SDC without clock uncertainty"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD_SDC)/written_func_SS.log | diff tests/cases/handoff_sdc_bad/expected.txt - \
		&& echo "the SDC comparison fails the SDC without clock uncertainty as expected"

# The log check must pass the slow func log as it is and fail it with the cluster netlist's sha256 changed
# and with the top SPEF's sha256 left out.
HANDOFF_BAD_FLAT = $(HANDOFF_WORK)/bad_flat_timing
check-flat-digest-bad:
	@rm -rf $(HANDOFF_BAD_FLAT) && mkdir -p $(HANDOFF_BAD_FLAT)
	@$(call check_flat_log,$(HANDOFF_FLAT_TIMING)/SS_func.log,$(call flat_timing_files,SS))
	@for case in change drop; do \
		awk -f tests/cases/flat_digest_bad/$${case}_digest.awk $(HANDOFF_FLAT_TIMING)/SS_func.log > $(HANDOFF_BAD_FLAT)/$$case.log; \
		if ($(call check_flat_log,$(HANDOFF_BAD_FLAT)/$$case.log,$(call flat_timing_files,SS))) > $(HANDOFF_BAD_FLAT)/$$case.out; \
			then echo "the flat timing log check passed a log after $${case}_digest.awk"; exit 1; fi; \
	done
	@cat $(HANDOFF_BAD_FLAT)/change.out $(HANDOFF_BAD_FLAT)/drop.out | sed -e 's|$(HANDOFF_BAD_FLAT)/||' \
		-e 's|$(HANDOFF_BACKEND_dsp_cluster)/|dsp_cluster/|' -e 's|$(HANDOFF_BACKEND_jinghu_dsp)/|jinghu_dsp/|' \
		| diff tests/cases/flat_digest_bad/expected.txt - \
		&& echo "the flat timing log check fails the changed and the missing sha256 as expected"

include scripts/abutment.mk

# THE SET
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS),$(if $(HANDOFF_RUN_$(level)),,$(error make handoff needs HANDOFF_RUN_$(level), the run that made the layout of $(level))))
endif

handoff: check-handoff check-handoff-sdc check-handoff-bad check-handoff-sdc-bad check-flat-digest-bad check-abutment \
	check-abutment-bad $(if $(filter row,$(ABUTMENT_STACKING)),check-abutment-edges-bad) \
	$(if $(filter par,$(VARIANT)),check-abutment-mixed check-abutment-mixed-bad check-abutment-mixed-west check-abutment-mixed-west-bad check-seam-mixed check-seam-mixed-bad) check-seam-bad
	@$(foreach level,$(LEVELS),python3 scripts/handoff_manifest.py --folder $(HANDOFF)/$(level) --level $(level) \
		--run '$(HANDOFF_RUN_$(level))' --layout-commit $(HANDOFF_COMMIT_$(level)) \
		--copied $(HANDOFF_WORK)/$(level)/copied.txt --written $(handoff_written_$(level)) \
		--stamps $(wildcard $(HANDOFF_BACKEND_$(level))/*.sha256 $(if $(handoff_blocks_$(level)),,$(HANDOFF_VIEWS)/views.sha256)) \
		|| exit 1;)
.PHONY: handoff handoff-files check-handoff check-handoff-bad check-handoff-sdc check-handoff-sdc-bad check-flat-digest-bad
