# METAL-ONLY ECO
# An ECO starts from a level's routed base, build/<level>/backend/5_route.odb, and a committed change list that
# holds connections only, and goes on through the stages after routing as they are, in build/<level>/eco
# (flow/eco.tcl). Its RTL and testbench change is a patch in eco/<name>/ that is applied to a copy of the
# sources, so the frozen RTL in rtl/ stays as it is and the base rebuilds from it. The patched RTL's synthesis is
# the reference that the ECO'd layout is proved equal to.
ECO := layout_revision
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD)/eco/$(ECO)
ECO_PATCH := $(ECO_DIR)/design.patch
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/designs/jinghu_dsp.json
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_CHANGES_dsp_cluster := $(ECO_DIR)/dsp_cluster.changes
ECO_CHANGES_jinghu_dsp := $(ECO_DIR)/jinghu_dsp.changes
ECO_BLOCK_GDS_dsp_cluster :=
ECO_BLOCK_GDS_jinghu_dsp := $(BUILD)/dsp_cluster/eco/6_final.gds

# PATCHED SOURCES
# The files that the patch changes, and the top's RTL with those taken from the copy. The list comes from the
# script that writes the design description, so that both read the patch alike. It is worked out once, on first
# use, since the RTL list below asks for it once a file.
ECO_PATCHED = $(eval ECO_PATCHED := $$(shell python3 scripts/eco_design.py --list-files $$(ECO_PATCH)))$(ECO_PATCHED)
ECO_RTL_jinghu_dsp = $(foreach file,$(RTL_jinghu_dsp),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SRC)/$(file),$(file)))

$(ECO_SRC)/sources.sha256: FORCE
	@$(call write_stamp,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) \
		designs/jinghu_dsp.json scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_SRC)/sources.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && mkdir -p $(ECO_SRC) $(@D)
	@cp -r rtl tb model $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 scripts/eco_design.py --design designs/jinghu_dsp.json --patch $(ECO_PATCH) --copy $(ECO_SRC) --out $@

$(ECO_SYNTH)/inputs.sha256: FORCE $(ECO_DESIGN) $(BLACKBOX_VIEWS_jinghu_dsp)
	@$(call write_stamp,$(ECO_RTL_jinghu_dsp) $(BLACKBOX_VIEWS_jinghu_dsp) constraints/jinghu_dsp.func.sdc tools/synth.tcl \
		tools/tools.mk,$(TOOL_VERSIONS) $(SLOW_LIBS) $(SYNTH_LEFS) $(BLACKBOXES_jinghu_dsp))

$(ECO_SYNTH)/jinghu_dsp.v: $(ECO_SYNTH)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the patched jinghu_dsp: $(ECO_SYNTH)/synth.log"
	@$(call synthesize,jinghu_dsp,$(ECO_SYNTH),constraints/jinghu_dsp.func.sdc,$(ECO_RTL_jinghu_dsp),$(BLACKBOXES_jinghu_dsp),\
		$(BLACKBOX_VIEWS_jinghu_dsp)) || { tail -n 20 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/results.rpt

eco-sources: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)/jinghu_dsp.v
.PHONY: eco-sources eco-synth

# ECO STAGE
# $(call eco_env,LEVEL,BASE_DATABASE,CHANGES)
eco_env = $(call backend_env,$(1)) LAYOUT_OUT=$(BUILD)/$(1)/eco ECO_BASE=$(2) ECO_CHANGES=$(3)

define eco_rules
$(BUILD)/$(1)/eco/eco.sha256: FORCE $(BUILD)/$(1)/backend/5_route.odb $$(call backend_views,$(1))
	@$$(call write_stamp,$(BUILD)/$(1)/backend/5_route.odb $$(call backend_views,$(1)) $(ECO_CHANGES_$(1)) \
		constraints/$(1).func.sdc flow/setup.tcl flow/corners.tcl flow/vt_policy.tcl flow/eco.tcl flow/routing.tcl $$(call level_settings,$(1)) \
		$$(wildcard flow/$(1)/route.tcl),$$(call backend_settings,$(1)))

$(BUILD)/$(1)/eco/5_route.odb: $(BUILD)/$(1)/eco/eco.sha256
	@echo "ECO $(ECO) of $(1): $(BUILD)/$(1)/eco/eco.log"
	@$$(call eco_env,$(1),$(BUILD)/$(1)/backend/5_route.odb,$(ECO_CHANGES_$(1))) \
		$$(call place_and_route,flow/eco.tcl,$(BUILD)/$(1)/eco/eco.log) || { tail -n 20 $(BUILD)/$(1)/eco/eco.log; exit 1; }
	@grep -E '^(connect|move|rerouted|routed|routing|changed nets|ECO )' $(BUILD)/$(1)/eco/eco.log | tail -n 20

eco-$(1): $(BUILD)/$(1)/eco/6_final.gds
.PHONY: eco-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))) \
	$(eval $(call finishing_rules,$(level),$(BUILD)/$(level)/eco,$(ECO_BLOCK_GDS_$(level)))))

eco: eco-dsp_cluster eco-jinghu_dsp
.PHONY: eco

# CHECK ON A BAD CHANGE LIST
# The ECO stage must refuse, before any edit, a list that adds, resizes or moves an instance or reconnects a cell
# that is no spare, and its guard must find an instance changed behind the list's back. Both run in the check-only
# mode on the placed top, so that they need no routing.
check-eco-bad: $(LAYOUT_jinghu_dsp)/3_place.odb
	@mkdir -p $(BUILD)/jinghu_dsp/eco_bad
	@if $(call eco_env,jinghu_dsp,$(LAYOUT_jinghu_dsp)/3_place.odb,tests/cases/eco_bad/jinghu_dsp.changes) \
		LAYOUT_OUT=$(BUILD)/jinghu_dsp/eco_bad ECO_CHECK_ONLY=1 \
		$(call place_and_route,flow/eco.tcl,$(BUILD)/jinghu_dsp/eco_bad/eco.log); \
		then echo "the ECO stage took a change list that changes instances"; exit 1; fi
	@grep '^FAIL' $(BUILD)/jinghu_dsp/eco_bad/eco.log | diff tests/cases/eco_bad/expected.txt - \
		&& echo "the ECO stage refuses the bad change list as expected"
	@if $(call eco_env,jinghu_dsp,$(LAYOUT_jinghu_dsp)/3_place.odb,tests/cases/eco_bad/guard.changes) \
		LAYOUT_OUT=$(BUILD)/jinghu_dsp/eco_bad ECO_CHECK_ONLY=1 \
		$(call place_and_route,tests/cases/eco_bad/fix_cell.tcl,$(BUILD)/jinghu_dsp/eco_bad/guard.log); \
		then echo "the ECO guard passed a register set FIRM"; exit 1; fi
	@grep '^FAIL' $(BUILD)/jinghu_dsp/eco_bad/guard.log | diff tests/cases/eco_bad/guard_expected.txt - \
		&& echo "the ECO guard finds the changed register as expected"
.PHONY: check-eco-bad
