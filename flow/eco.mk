# METAL-ONLY ECO
# The Makefile no longer includes this file: every product is laid out from its RTL, and the row product's
# RTL carries the clip flag (flow/variant.mk). It builds revisions 2 and 3 of the row product, the metal-only
# ECOs of releases 1.2 and 1.5, at commit 34482b4 (make eco, make eco-rev3, make signoff-rev3 there). Included
# again, it needs patched_source_rules from flow/variant.mk.
# An ECO starts from a level's routed database and a committed change list that holds connections only, and goes
# on through the stages after routing as they are, in a folder of its own (flow/eco.tcl). Its RTL and testbench
# change is a patch in eco/<name>/ that is applied to a copy of the sources, so the frozen RTL in rtl/ stays as
# it is and the base rebuilds from it. The patched RTL's synthesis is the reference that the ECO'd layout is
# proved equal to.
#
# Each revision of the row product is one ECO, and each starts from the routed layouts of the revision before
# it, since the ECO stage refuses its own output as a base:
#   revision 2  eco/layout_revision  build/<level>/eco   from build/<level>/backend/5_route.odb
#   revision 3  eco/clip_flag        build/<level>/rev3  from build/<level>/eco/5_route.odb
# An ECO that changes the cluster writes the cluster's views again from its final layout, and its top is laid
# out against them and merges its GDS. Revision 2 keeps the cluster whole, so its top reads the base's views.
ECOS := layout_revision clip_flag

ECO_FOLDER_layout_revision := eco
ECO_BASE_layout_revision := backend
ECO_TARGET_layout_revision := eco
ECO_VIEWS_layout_revision := $(VIEWS)
ECO_HISTORY_layout_revision := layout_revision

ECO_FOLDER_clip_flag ?= rev3
ECO_BASE_clip_flag := $(ECO_FOLDER_layout_revision)
ECO_TARGET_clip_flag := eco-rev3
ECO_VIEWS_clip_flag = $(BUILD)/dsp_cluster/$(ECO_FOLDER_clip_flag)/views
ECO_HISTORY_clip_flag := layout_revision clip_flag

# The ECO of each revision that REVISION can name (Makefile).
REVISION_ECO := $(if $(filter 3,$(REVISION)),clip_flag)

# The committed ECO folders. A change list can be tried from another folder before it is committed
# (make ECO_DIR_clip_flag=... ECO_BUILD_clip_flag=... ECO_FOLDER_clip_flag=...).
$(foreach eco,$(ECOS),$(eval ECO_DIR_$(eco) ?= eco/$(eco)) $(eval ECO_BUILD_$(eco) ?= $(BUILD)/eco/$(eco)))
eco_changes = $(ECO_DIR_$(1))/$(2).changes
# The change lists of every ECO that a revision's layout of LEVEL carries, oldest first.
eco_history_changes = $(foreach eco,$(ECO_HISTORY_$(1)),$(call eco_changes,$(eco),$(2)))

# Revision 2's names, which the sign-off configurations and CI use.
ECO := layout_revision
ECO_DESIGN = $(ECO_BUILD_$(ECO))/designs/jinghu_dsp.json
ECO_SYNTH = $(ECO_BUILD_$(ECO))/synth

# PATCHED SOURCES
# The files that the patch changes, and each level's RTL with those taken from the copy. The list comes from the
# script that writes the design descriptions, so that both read the patch alike. It is worked out once, on first
# use, since the RTL lists below ask for it once a file.
# $(call eco_rtl,ECO,LEVEL)
eco_rtl = $(foreach file,$(RTL_$(2)),$(if $(filter $(file),$(ECO_PATCHED_$(1))),$(ECO_BUILD_$(1))/src/$(file),$(file)))
eco_designs = $(foreach level,$(LEVELS),$(ECO_BUILD_$(1))/designs/$(level).json)

# An ECO's descriptions: each level's own with the files that its patch changes taken from the copy.
eco_design_command = python3 scripts/eco_design.py --design designs/$(2).json --patch $(ECO_DIR_$(1))/design.patch \
	--copy $(ECO_BUILD_$(1))/src --out $(ECO_BUILD_$(1))/designs/$(2).json

define eco_source_rules
ECO_PATCHED_$(1) = $$(eval ECO_PATCHED_$(1) := $$$$(shell python3 scripts/eco_design.py --list-files $(ECO_DIR_$(1))/design.patch))$$(ECO_PATCHED_$(1))

eco_design_command_$(1) = $$(call eco_design_command,$(1),$$(1))
$$(eval $$(call patched_source_rules,$(ECO_BUILD_$(1)),$(ECO_DIR_$(1))/design.patch,scripts/eco_design.py,eco_design_command_$(1),$(ECO_TARGET_$(1))-sources))

$(ECO_TARGET_$(1))-synth: $(foreach level,$(LEVELS),$(ECO_BUILD_$(1))/synth/$(level).v)
.PHONY: $(ECO_TARGET_$(1))-synth
endef

# SYNTHESIS OF THE PATCHED RTL
# Each level in a folder of its own, synth/<level>/, with its netlist copied to synth/<level>.v. The top is
# synthesized against the base cluster's slow view, as the base is: the netlist serves as the reference of the
# equivalence check only.
define eco_synthesis_rules
$(ECO_BUILD_$(1))/synth/$(2)/inputs.sha256: FORCE $(ECO_BUILD_$(1))/designs/$(2).json $$(BLACKBOX_VIEWS_$(2))
	@$$(call write_stamp,$$(call eco_rtl,$(1),$(2)) $$(BLACKBOX_VIEWS_$(2)) constraints/$(2).func.sdc tools/synth.tcl \
		tools/tools.mk,$$(TOOL_VERSIONS) $$(SLOW_LIBS) $$(SYNTH_LEFS) $$(BLACKBOXES_$(2)) clk $$(CLK_PERIOD_PS) ps)

$(ECO_BUILD_$(1))/synth/$(2).v: $(ECO_BUILD_$(1))/synth/$(2)/inputs.sha256
	@rm -f $$@
	@echo "synthesis of $(2) patched by $(1): $(ECO_BUILD_$(1))/synth/$(2)/synth.log"
	@$$(call synthesize,$(2),$(ECO_BUILD_$(1))/synth/$(2),constraints/$(2).func.sdc,$$(call eco_rtl,$(1),$(2)),\
		$$(BLACKBOXES_$(2)),$$(BLACKBOX_VIEWS_$(2))) || { tail -n 20 $(ECO_BUILD_$(1))/synth/$(2)/synth.log; exit 1; }
	@cat $(ECO_BUILD_$(1))/synth/$(2)/results.rpt
	@cp $(ECO_BUILD_$(1))/synth/$(2)/$(2).v $$@
endef

$(foreach eco,$(ECOS),$(eval $(call eco_source_rules,$(eco))) \
	$(foreach level,$(LEVELS),$(eval $(call eco_synthesis_rules,$(eco),$(level)))))

# ECO STAGE
# $(call eco_env,LEVEL,BASE_DATABASE,CHANGES,FOLDER[,CLUSTER_VIEWS])
eco_env = $(call backend_env,$(1)) LAYOUT_OUT=$(4) ECO_BASE=$(2) ECO_CHANGES=$(3) $(call views_env,$(1),$(5))
# The cluster's views that a level of an ECO reads where they are not the base's: none at the cluster, and the
# ECO's at the top when the ECO changed the cluster.
eco_views = $(if $(filter $(PARTITIONS),$(2)),,$(filter-out $(VIEWS),$(ECO_VIEWS_$(1))))

# $(call eco_rules,ECO,LEVEL,FOLDER,BASE_DATABASE,CLUSTER_VIEWS)
define eco_rules
$(3)/eco.sha256: FORCE $(4) $$(call backend_views,$(2),$(5))
	@$$(call write_stamp,$(4) $$(call backend_views,$(2),$(5)) $(call eco_changes,$(1),$(2)) \
		constraints/$(2).func.sdc flow/setup.tcl flow/corners.tcl flow/vt_policy.tcl flow/eco.tcl flow/routing.tcl $$(call level_settings,$(2)) \
		$$(wildcard flow/$(2)/route.tcl),$$(call backend_settings,$(2)))

$(3)/5_route.odb: $(3)/eco.sha256 $(if $(5),| $(5)/abstract_check.passed)
	@echo "ECO $(1) of $(2): $(3)/eco.log"
	@$$(call eco_env,$(2),$(4),$(call eco_changes,$(1),$(2)),$(3),$(5)) \
		$$(call place_and_route,flow/eco.tcl,$(3)/eco.log) || { tail -n 20 $(3)/eco.log; exit 1; }
	@grep -E '^(connect|move|rerouted|routed|routing|changed nets|ECO )' $(3)/eco.log | tail -n 20

$(ECO_TARGET_$(1))-$(2): $(3)/6_final.gds
.PHONY: $(ECO_TARGET_$(1))-$(2)
endef

# An ECO's top merges the GDS of the same ECO's cluster.
eco_block_gds = $(if $(filter $(PARTITIONS),$(2)),,$(BUILD)/dsp_cluster/$(ECO_FOLDER_$(1))/6_final.gds)
$(foreach eco,$(ECOS),$(foreach level,$(LEVELS),\
	$(eval $(call eco_rules,$(eco),$(level),$(BUILD)/$(level)/$(ECO_FOLDER_$(eco)),$(BUILD)/$(level)/$(ECO_BASE_$(eco))/5_route.odb,$(call eco_views,$(eco),$(level)))) \
	$(eval $(call finishing_rules,$(level),$(BUILD)/$(level)/$(ECO_FOLDER_$(eco)),$(call eco_block_gds,$(eco),$(level)),$(call eco_views,$(eco),$(level))))))

eco: eco-dsp_cluster eco-jinghu_dsp
eco-rev3: eco-rev3-dsp_cluster eco-rev3-jinghu_dsp
.PHONY: eco eco-rev3

# VIEWS OF AN ECO'D CLUSTER
# Written again from the cluster's final layout with its own parasitics, by the same step as the base's views,
# one session a corner. Spare cells and their wires lie under the abstract's blocked layers, so the abstract must
# come out as the base's, byte for byte: the top keeps its base layers, pins and the cluster's place, which hold
# only for the same abstract.
define eco_views_rules
$(ECO_VIEWS_$(1))/views.sha256: FORCE $(BUILD)/dsp_cluster/$(ECO_FOLDER_$(1))/6_final.odb
	@$$(call write_stamp,$(BUILD)/dsp_cluster/$(ECO_FOLDER_$(1))/6_final.odb $(BUILD)/dsp_cluster/$(ECO_FOLDER_$(1))/6_final_SS.spef \
		constraints/dsp_cluster.func.sdc flow/setup.tcl flow/views.tcl flow/write_views.tcl,$$(call layout_settings,dsp_cluster) $(VIEW_CORNERS))

$(ECO_VIEWS_$(1))/dsp_cluster.lef: $(ECO_VIEWS_$(1))/views.sha256
	@echo "views of dsp_cluster after $(1): $(ECO_VIEWS_$(1))"
	@for corner in $(VIEW_CORNERS); do \
		$$(call layout_env,dsp_cluster,$$$$corner) LAYOUT_OUT=$(ECO_VIEWS_$(1)) LAYOUT_VIEWS=$(ECO_VIEWS_$(1)) \
			LAYOUT_VIEW_DB=$(BUILD)/dsp_cluster/$(ECO_FOLDER_$(1))/6_final.odb \
			LAYOUT_VIEW_SPEF=$(BUILD)/dsp_cluster/$(ECO_FOLDER_$(1))/6_final_SS.spef \
			$$(call place_and_route,flow/views.tcl,$(ECO_VIEWS_$(1))/views_$$$$corner.log) \
			|| { tail -n 20 $(ECO_VIEWS_$(1))/views_$$$$corner.log; exit 1; }; \
	done

$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_$(1))/dsp_cluster_$(corner).lib): $(ECO_VIEWS_$(1))/dsp_cluster.lef

$(ECO_VIEWS_$(1))/abstract_check.passed: $(ECO_VIEWS_$(1))/dsp_cluster.lef $(VIEWS)/dsp_cluster.lef
	@rm -f $$@
	@$$(call same_abstract,$(VIEWS)/dsp_cluster.lef,$(ECO_VIEWS_$(1))/dsp_cluster.lef)
	@$(foreach corner,$(VIEW_CORNERS),if cmp -s $(VIEWS)/dsp_cluster_$(corner).lib $(ECO_VIEWS_$(1))/dsp_cluster_$(corner).lib; \
		then echo "timing model at $(corner): as the base's"; else echo "timing model at $(corner): written again, differs from the base's"; fi;)
	@touch $$@

$(ECO_TARGET_$(1))-views: $(ECO_VIEWS_$(1))/abstract_check.passed
.PHONY: $(ECO_TARGET_$(1))-views
endef
$(eval $(call eco_views_rules,clip_flag))

# $(call same_abstract,BASE_LEF,ECO_LEF) passes only if the two abstracts are the same bytes.
same_abstract = test -f $(1) -a -f $(2) || { echo "abstract check FAIL: $(1) or $(2) is missing"; exit 1; }; \
	if cmp -s $(1) $(2); then echo "abstract $(2): the base's, byte for byte (sha256 $$(sha256sum < $(2) | cut -c1-16))"; \
	else diff $(1) $(2) | head -n 10; echo "abstract check FAIL: $(2) differs from the base's"; exit 1; fi

# The abstract check must fail on the base's abstract with one pin moved by a track.
ABSTRACT_BAD := $(BUILD)/dsp_cluster/abstract_bad
check-abstract-bad: $(VIEWS)/dsp_cluster.lef
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@sed -f tests/cases/abstract_bad/move_pin.sed $(VIEWS)/dsp_cluster.lef > $(ABSTRACT_BAD)/dsp_cluster.lef
	@if ($(call same_abstract,$(VIEWS)/dsp_cluster.lef,$(ABSTRACT_BAD)/dsp_cluster.lef)) > $(ABSTRACT_BAD)/check.log; \
		then echo "the abstract check passed an abstract with a pin moved"; exit 1; fi
	@grep '^abstract check FAIL' $(ABSTRACT_BAD)/check.log | sed 's|$(ABSTRACT_BAD)/||' \
		| diff tests/cases/abstract_bad/expected.txt - && echo "the abstract check fails the moved pin as expected"
.PHONY: check-abstract-bad

# PICTURES OF AN ECO'D LEVEL
# The final layout with its spare groups marked and the spares that the ECO uses in a second colour.
define eco_picture_rules
runs/$(1)-rev3_spares.png: $(3)/6_final.odb scripts/spare_image.tcl scripts/layout_common.tcl
	@$$(call spare_picture,$$(call level_macro_lef,$(1),$$(call eco_views,clip_flag,$(1))),$(3)/6_final.def,$(3)/spares.png,$(2),$$@)
endef
$(eval $(call eco_picture_rules,dsp_cluster,700,$(BUILD)/dsp_cluster/$(ECO_FOLDER_clip_flag)))
$(eval $(call eco_picture_rules,jinghu_dsp,1200,$(BUILD)/jinghu_dsp/$(ECO_FOLDER_clip_flag)))
eco-rev3-pictures: runs/dsp_cluster-rev3_spares.png runs/jinghu_dsp-rev3_spares.png
.PHONY: eco-rev3-pictures

# SPARES OF A REVISION
# make REVISION=3 check-spares-<level> checks the spares of the revision's final layout, with the change lists of
# every ECO that it carries: the unused spares as on the placed layout, the used ones held to the lists.
define revision_spares_rules
$(BUILD)/$(1)/$(2)/spares_check.passed: $(BUILD)/$(1)/$(2)/6_final.odb $$(call eco_history_changes,$(3),$(1)) \
	scripts/check_spares.tcl scripts/layout_common.tcl $$(call level_settings,$(1))
	@rm -f $$@
	@$$(call layout_env,$(1),$(LAYOUT_CORNER)) LAYOUT_MACRO_LEF='$$(call level_macro_lef,$(1),$$(call eco_views,$(3),$(1)))' \
		CHECK_DEF=$(BUILD)/$(1)/$(2)/6_final.def CHECK_CHANGES='$$(call eco_history_changes,$(3),$(1))' \
		openroad -exit -no_init scripts/check_spares.tcl > $(BUILD)/$(1)/$(2)/spares_check.log 2>&1 \
		|| { cat $(BUILD)/$(1)/$(2)/spares_check.log; exit 1; }
	@sed -n '/^Spares of/,$$$$p' $(BUILD)/$(1)/$(2)/spares_check.log
	@touch $$@

check-spares-$(1): $(BUILD)/$(1)/$(2)/spares_check.passed
endef
ifneq ($(REVISION_ECO),)
$(foreach level,$(LEVELS),$(eval $(call revision_spares_rules,$(level),$(ECO_FOLDER_$(REVISION_ECO)),$(REVISION_ECO))))
endif

# CHECK ON A BAD CHANGE LIST
# The ECO stage must refuse, before any edit, a list that adds, resizes or moves an instance or reconnects a cell
# that is no spare, and its guard must find an instance changed behind the list's back. Both run in the check-only
# mode on the placed top, so that they need no routing.
check-eco-bad: $(LAYOUT_jinghu_dsp)/3_place.odb
	@mkdir -p $(BUILD)/jinghu_dsp/eco_bad
	@if $(call eco_env,jinghu_dsp,$(LAYOUT_jinghu_dsp)/3_place.odb,tests/cases/eco_bad/jinghu_dsp.changes,$(BUILD)/jinghu_dsp/eco_bad) \
		ECO_CHECK_ONLY=1 $(call place_and_route,flow/eco.tcl,$(BUILD)/jinghu_dsp/eco_bad/eco.log); \
		then echo "the ECO stage took a change list that changes instances"; exit 1; fi
	@grep '^FAIL' $(BUILD)/jinghu_dsp/eco_bad/eco.log | diff tests/cases/eco_bad/expected.txt - \
		&& echo "the ECO stage refuses the bad change list as expected"
	@if $(call eco_env,jinghu_dsp,$(LAYOUT_jinghu_dsp)/3_place.odb,tests/cases/eco_bad/guard.changes,$(BUILD)/jinghu_dsp/eco_bad) \
		ECO_CHECK_ONLY=1 $(call place_and_route,tests/cases/eco_bad/fix_cell.tcl,$(BUILD)/jinghu_dsp/eco_bad/guard.log); \
		then echo "the ECO guard passed a register set FIRM"; exit 1; fi
	@grep '^FAIL' $(BUILD)/jinghu_dsp/eco_bad/guard.log | diff tests/cases/eco_bad/guard_expected.txt - \
		&& echo "the ECO guard finds the changed register as expected"
.PHONY: check-eco-bad

# SRAM PIN SLACK OF REVISION 3
# make sram-slack-rev3 prints, for each level's routed revision 3, the worst setup slack at SS into each SRAM's
# data-side pins and out of its read data (scripts/sram_pin_slack.tcl), the figures that place the parity
# derivative's generate trees (runs/par-timing-1.rst).
define sram_slack_rules
$(BUILD)/$(1)/$(ECO_FOLDER_clip_flag)/sram_slack.log: $(BUILD)/$(1)/$(ECO_FOLDER_clip_flag)/6_final.odb scripts/sram_pin_slack.tcl scripts/routed_timing.tcl
	@$$(call eco_env,$(1),-,-,$(BUILD)/$(1)/$(ECO_FOLDER_clip_flag),$$(call eco_views,clip_flag,$(1))) \
		SRAM_SLACK_DB=$(BUILD)/$(1)/$(ECO_FOLDER_clip_flag)/6_final.odb SRAM_SLACK_SPEF=$(BUILD)/$(1)/$(ECO_FOLDER_clip_flag)/6_final_SS.spef \
		$$(call place_and_route,scripts/sram_pin_slack.tcl,$$@.next) || { tail -n 20 $$@.next; exit 1; }
	@grep -q '^SRAM PIN SLACK DONE' $$@.next && mv $$@.next $$@
sram-slack-rev3-$(1): $(BUILD)/$(1)/$(ECO_FOLDER_clip_flag)/sram_slack.log
	@sed -n '/^SRAM PIN SLACK/,$$$$p' $$<
.PHONY: sram-slack-rev3-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call sram_slack_rules,$(level))))
sram-slack-rev3: $(foreach level,$(LEVELS),sram-slack-rev3-$(level))
.PHONY: sram-slack-rev3

# USED SPARE FLIP-FLOPS AND THEIR FAULTS
# The spare flip-flops that the change lists of the final layouts' ECO put to use stand outside the scan chains.
# scripts/spare_faults.py lists them from the final netlist of each level, and the pins in their D and QN cones
# whose stuck-at faults no chain observes, into $(CHECKS_DIR)/spare_faults_<level>.txt. It fails on a used
# spare flop that the lists do not name, or one that they name and the netlist does not clock.
final_eco = $(firstword $(foreach eco,$(ECOS),$(if $(filter $(FINAL_LAYOUT),$(ECO_FOLDER_$(eco))),$(eco))))

spare-faults:
	@$(if $(final_eco),,echo "spare faults FAIL: FINAL_LAYOUT=$(FINAL_LAYOUT) holds no ECO's layouts (REVISION=3, or FINAL_LAYOUT=eco)"; exit 1)
	@mkdir -p $(CHECKS_DIR)
	@$(foreach level,$(LEVELS),echo "used spare flip-flops of $(level): $(CHECKS_DIR)/spare_faults_$(level).txt"; \
		$(call require_files,$(BUILD)/$(level)/$(FINAL_LAYOUT)/6_final.v,spare faults); \
		$(call spare_faults,$(level),$(BUILD)/$(level)/$(FINAL_LAYOUT)/6_final.v,$(call level_macro_lef,$(level),$(FINAL_VIEWS)),\
			$(call eco_history_changes,$(final_eco),$(level))) > $(CHECKS_DIR)/spare_faults_$(level).txt \
			|| { cat $(CHECKS_DIR)/spare_faults_$(level).txt; exit 1; }; \
		grep -E '^(FAIL|SPARE FAULTS)' $(CHECKS_DIR)/spare_faults_$(level).txt;)
.PHONY: spare-faults

# The listing must give exactly the expected tables for a hand-made netlist with one used spare flop, and fail on
# change lists that leave out a clocked spare flop, name one whose clock is still tied and name one that the
# netlist lacks.
SPARE_FAULTS_CASE := tests/cases/spare_faults_bad
check-spare-faults-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_faults,spare_faults_case,$(SPARE_FAULTS_CASE)/cluster.v,,$(SPARE_FAULTS_CASE)/good.changes) \
		> $(CHECKS_DIR)/spare_faults_good.txt || { cat $(CHECKS_DIR)/spare_faults_good.txt; exit 1; }
	@diff $(SPARE_FAULTS_CASE)/expected_listing.txt $(CHECKS_DIR)/spare_faults_good.txt \
		|| { echo "the spare fault listing of the hand-made netlist differs from the expected one"; exit 1; }
	@if $(call spare_faults,spare_faults_case,$(SPARE_FAULTS_CASE)/cluster.v,,$(SPARE_FAULTS_CASE)/bad.changes) \
		> $(CHECKS_DIR)/spare_faults_bad.txt; then echo "the spare fault listing passed change lists that miss its flops"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/spare_faults_bad.txt | diff $(SPARE_FAULTS_CASE)/expected.txt - \
		&& echo "the spare fault listing gives the expected tables and fails the change lists that miss its flops as expected"
.PHONY: check-spare-faults-bad
