# BACK END
# Stages per level after placement, each from the database of the one before, in build/<level>/backend:
#   4_cts      clock tree, setup repair, hold repair at SS and FF
#   5_route    global route, repair on its wires, detailed route
#   6_final    fill, final checks, netlist and a SPEF for each view corner
#   6_final.gds  the final DEF streamed with the kit's cells, and at the top the cluster's GDS
# Each stage saves an .odb and a .def, and reruns when the content of its inputs changes (see CONTENT
# STAMPS in the Makefile).
BACKEND_THREADS_dsp_cluster := 6
BACKEND_THREADS_jinghu_dsp := 8
BACKEND_CORNERS := SS FF
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
BLOCK_GDS_dsp_cluster :=
BLOCK_GDS_jinghu_dsp := $(BUILD)/dsp_cluster/backend/6_final.gds

backend_env = $(call layout_env,$(1),SS) LAYOUT_OUT=$(BUILD)/$(1)/backend LAYOUT_THREADS=$(BACKEND_THREADS_$(1)) \
	LAYOUT_PLACED=$(BUILD)/$(1)/layout/3_place.odb
backend_settings = $(PNR_VERSION) $(PLATFORM_DIR) $(LAYOUT_VT) $(BACKEND_CORNERS) $(BACKEND_THREADS_$(1)) clk $(CLK_PERIOD_PS) ps
# The fast views are found from the slow ones by name.
backend_views = $(call level_macro_lef,$(1),$(2)) $(call level_macro_lib,$(1),$(2)) \
	$(subst _SS.,_FF.,$(call level_macro_lib,$(1),$(2)))
# $(call level_macro_lef,LEVEL[,CLUSTER_VIEWS]) and level_macro_lib: the level's macro views, with the cluster's
# taken from CLUSTER_VIEWS in place of $(VIEWS), for a top that reads an ECO'd cluster. views_env puts them in
# a stage's environment, and is empty for the cluster's own views.
level_macro_lef = $(if $(2),$(patsubst $(VIEWS)/%,$(2)/%,$(MACRO_LEF_$(1))),$(MACRO_LEF_$(1)))
level_macro_lib = $(if $(2),$(patsubst $(VIEWS)/%,$(2)/%,$(MACRO_LIB_$(1))),$(MACRO_LIB_$(1)))
views_env = $(if $(filter-out $(VIEWS),$(2)),LAYOUT_MACRO_LEF='$(call level_macro_lef,$(1),$(2))' \
	LAYOUT_MACRO_LIB='$(call level_macro_lib,$(1),$(2))')
stage_summary = grep -E '^(Design area|corner|clk |mean clock|tns)|GRT-9011|DRT-0199|DPL-0001|^global route' $(1) | tail -n 24

# FINISHING
# Fill, final checks, netlist, SPEF and GDS of a routed database, in the folder that holds it: the base's
# backend folder, or an ECO's folder (flow/eco.mk). A top whose cluster was changed by an ECO names that
# cluster's views, which its stamp then follows too.
# $(call finishing_rules,LEVEL,FOLDER,BLOCK_GDS[,CLUSTER_VIEWS])
define finishing_rules
$(2)/finish.sha256: FORCE $(2)/5_route.odb $(if $(4),$$(call backend_views,$(1),$(4)))
	@$$(call write_stamp,$(2)/5_route.odb $(if $(4),$$(call backend_views,$(1),$(4))) $(call level_sdc,$(1),func) flow/setup.tcl \
		flow/corners.tcl flow/vt_policy.tcl flow/finish.tcl $$(call level_settings,$(1)),$$(call backend_settings,$(1)))

$(2)/6_final.odb: $(2)/finish.sha256
	@echo "finishing of $(1): $(2)/finish.log"
	@$$(call backend_env,$(1)) LAYOUT_OUT=$(2) $$(call views_env,$(1),$(4)) $$(call place_and_route,flow/finish.tcl,$(2)/finish.log) \
		|| { tail -n 20 $(2)/finish.log; exit 1; }
	@$$(call stage_summary,$(2)/finish.log)

# The final stage writes its DEF, netlist and SPEF with the database, so rules name the database.
$(2)/6_final.gds: $(2)/6_final.odb scripts/gds_merge.py $(3)
	@echo "GDS of $(1): $(2)/gds.log"
	@klayout -b -r scripts/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layout_def=$(2)/6_final.def \
		-rd lefs="$(CELL_LEF) $$(call level_macro_lef,$(1),$(4))" -rd gds="$(CELL_GDS)" -rd blocks="$(3)" \
		-rd top=$(1) -rd out=$$@ > $(2)/gds.log 2>&1 || { tail -n 20 $(2)/gds.log; exit 1; }
	@tail -n 1 $(2)/gds.log

endef

define backend_rules
BACKEND_$(1) := $(BUILD)/$(1)/backend

$$(BACKEND_$(1))/cts.sha256: FORCE $$(LAYOUT_$(1))/3_place.odb $$(call backend_views,$(1))
	@$$(call write_stamp,$$(LAYOUT_$(1))/3_place.odb $$(call backend_views,$(1)) $(call level_sdc,$(1),func) \
		flow/setup.tcl flow/corners.tcl flow/vt_policy.tcl flow/cts.tcl $$(call level_settings,$(1)) $$(call level_file,$(1),cts.tcl),$$(call backend_settings,$(1)))

$$(BACKEND_$(1))/4_cts.odb: $$(BACKEND_$(1))/cts.sha256
	@echo "clock tree of $(1): $$(BACKEND_$(1))/cts.log"
	@$$(call backend_env,$(1)) $$(call place_and_route,flow/cts.tcl,$$(BACKEND_$(1))/cts.log) \
		|| { tail -n 20 $$(BACKEND_$(1))/cts.log; exit 1; }
	@$$(call stage_summary,$$(BACKEND_$(1))/cts.log)

$$(BACKEND_$(1))/route.sha256: FORCE $$(BACKEND_$(1))/4_cts.odb
	@$$(call write_stamp,$$(BACKEND_$(1))/4_cts.odb $(call level_sdc,$(1),func) flow/setup.tcl flow/corners.tcl flow/vt_policy.tcl \
		flow/route.tcl flow/routing.tcl flow/congestion.tcl $$(call level_settings,$(1)) $$(wildcard $$(call level_file,$(1),route.tcl)),$$(call backend_settings,$(1)))

$$(BACKEND_$(1))/5_route.odb: $$(BACKEND_$(1))/route.sha256
	@echo "routing of $(1): $$(BACKEND_$(1))/route.log"
	@$$(call backend_env,$(1)) $$(call place_and_route,flow/route.tcl,$$(BACKEND_$(1))/route.log) \
		|| { tail -n 20 $$(BACKEND_$(1))/route.log; exit 1; }
	@$$(call stage_summary,$$(BACKEND_$(1))/route.log)

runs/$(1)$(VARIANT_SUFFIX)_route.png: $$(BACKEND_$(1))/6_final.odb scripts/layout_image.tcl scripts/layout_common.tcl
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_MACRO_LEF='$$(MACRO_LEF_$(1))' \
		IMAGE_DEF=$$(BACKEND_$(1))/6_final.def IMAGE_PNG=$$(BACKEND_$(1))/6_final.png IMAGE_WIDTH=$(2) \
		openroad -exit -no_init scripts/layout_image.tcl > $$(BACKEND_$(1))/image.log 2>&1 \
		|| { tail -n 5 $$(BACKEND_$(1))/image.log; exit 1; }
	@pngquant --force --quality 50-90 --output $$@ $$(BACKEND_$(1))/6_final.png

cts-$(1): $$(BACKEND_$(1))/4_cts.odb
route-$(1): $$(BACKEND_$(1))/5_route.odb
finish-$(1): $$(BACKEND_$(1))/6_final.odb
gds-$(1): $$(BACKEND_$(1))/6_final.gds
.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1)
endef
$(eval $(call backend_rules,dsp_cluster,700))
$(eval $(call backend_rules,jinghu_dsp,1200))
$(foreach level,$(LEVELS),$(eval $(call finishing_rules,$(level),$(BUILD)/$(level)/backend,$(BLOCK_GDS_$(level)))))

# ROUTED PARTITION VIEWS
# The top reads the views of the routed cluster, with its tree and extracted parasitics, in place of the
# placed cluster's estimate.
$(VIEWS)/dsp_cluster.lef: $(BACKEND_dsp_cluster)/6_final.odb
$(VIEWS)/dsp_cluster.lef: export LAYOUT_VIEW_DB := $(BACKEND_dsp_cluster)/6_final.odb
$(VIEWS)/dsp_cluster.lef: export LAYOUT_VIEW_SPEF := $(BACKEND_dsp_cluster)/6_final_SS.spef

gds: gds-dsp_cluster gds-jinghu_dsp
.PHONY: gds
