BUILD := build
LEVELS := dsp_cluster jinghu_dsp
PARTITIONS := dsp_cluster

.PHONY: all synth equiv lint model $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) \
	$(addprefix lint-,$(LEVELS))
all: synth

# BUILD FOLDER
# build/ is a link into a cache on the team's machines and a plain folder in a fresh clone.
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

# TOOLS
include tools/tools.mk

# LAYOUT
include flow/layout.mk
include flow/backend.mk

# OWN CHECKS
include scripts/checks.mk

# SOURCES
# A level reads the files that its design description lists, or its own modules and wrappers before that exists.
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(2))
WRAPPERS := rtl/sram_256x32.sv rtl/sram_256x128.sv rtl/clock_gate.sv rtl/sync_2ff.sv
RTL_dsp_cluster = $(call design_files,dsp_cluster,$(WRAPPERS) $(wildcard rtl/cluster_*.sv) rtl/dsp_cluster.sv)
RTL_jinghu_dsp = $(call design_files,jinghu_dsp,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_dsp_cluster :=
BLACKBOXES_jinghu_dsp := $(PARTITIONS)

# The top is timed at the cluster pins by the routed cluster's slow view, so the cluster is routed first.
BLACKBOX_VIEWS_dsp_cluster :=
BLACKBOX_VIEWS_jinghu_dsp = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block)_SS.lib)
MODELS := $(wildcard tb/models/*.sv)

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
	@$$(call write_stamp,$$(RTL_$(1)) $$(BLACKBOX_VIEWS_$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk,\
		$$(TOOL_VERSIONS) $$(SLOW_LIBS) $$(SYNTH_LEFS) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@rm -f $$@
	@echo "synthesis of $(1): $(BUILD)/$(1)/synth/synth.log"
	@$$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1).func.sdc,$$(RTL_$(1)),$$(BLACKBOXES_$(1)),$$(BLACKBOX_VIEWS_$(1))) \
		|| { tail -n 20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/results.rpt $(BUILD)/$(1)/synth/vt.rpt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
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
# Every level from its RTL to GDS, the sign-off command on the cluster and then on the top (whose levels
# check reads the cluster's report), and the project's own checks on the final layouts.
SIGNOFF_OUT_dsp_cluster := $(BUILD)/signoff_dsp_cluster
SIGNOFF_OUT_jinghu_dsp := $(BUILD)/signoff_jinghu_dsp

signoff-dsp_cluster: gds-dsp_cluster
	signoff run signoff/dsp_cluster.toml --out $(SIGNOFF_OUT_dsp_cluster)

signoff-jinghu_dsp: gds-jinghu_dsp
	signoff run signoff/jinghu_dsp.toml --out $(SIGNOFF_OUT_jinghu_dsp)

signoff:
	$(MAKE) signoff-dsp_cluster
	$(MAKE) signoff-jinghu_dsp
	$(MAKE) checks CHECK_STAGE=final
.PHONY: signoff signoff-dsp_cluster signoff-jinghu_dsp

# HAND-OFF
# The views that chip integration takes: each level's GDS, netlist, SPEF for each corner and mode SDCs, and
# the cluster's abstract and timing views.
HANDOFF := $(BUILD)/handoff
handoff: gds views-dsp_cluster
	@for level in $(LEVELS); do \
		mkdir -p $(HANDOFF)/$$level; \
		cp $(BUILD)/$$level/backend/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp $(BUILD)/$$level/backend/6_final.v $(HANDOFF)/$$level/$$level.v; \
		for corner in $(BACKEND_CORNERS); do \
			cp $(BUILD)/$$level/backend/6_final_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
		done; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
	@cp $(VIEWS)/dsp_cluster.lef $(VIEWS)/dsp_cluster_*.lib $(HANDOFF)/dsp_cluster/
	@ls $(HANDOFF)/*
.PHONY: handoff
