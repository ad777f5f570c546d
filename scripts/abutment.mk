# ABUTMENT
# Two tiles side by side at zero gap, from the hand-off's abstract and models. The router must reach, without a
# violation, the first tile's west pins (register port and s_in) from the row's west boundary, both tiles'
# clock, reset and scan pins from its south boundary, and the east tile's register port up the west tile's
# corridor. The stream hop between the tiles is timed on its routed wires against the speed grade's clk period
# (CLK_PERIOD_PS), setup at SS and hold at FF, each in a session of its own (scripts/check_abutment.tcl,
# scripts/check_abutment_timing.tcl). ABUTMENT_VIEWS names another hand-off folder.
# The column derivative (VARIANT=col) stacks two tiles north to south at zero gap instead. The router must reach
# every west pin of both tiles (register port, clock, reset and scan) from the column's west boundary, the
# abstract's M9 straps must meet across the seam, and the hop is timed as in the row. The scripts take the
# layout from LAYOUT_VARIANT.
# The check also takes two different tiles, the first (west) tile's abstract and models and the second (east)
# tile's, each timed with its own model; by default the second tile is the first. check-abutment-mixed puts
# the row product's tile west of the tile of this call's hand-off, and check-abutment-mixed-west puts it east of it
# (MIXED ROW below).
ABUTMENT_VIEWS ?= $(HANDOFF)/jinghu_dsp
ABUTMENT_OUT := $(CHECKS_DIR)/abutment
ABUTMENT_THREADS := 4
ABUTMENT_TIMEOUT := 1800
ABUTMENT_MARGIN := 4
# The corridor's width and height, from the floorplan's settings and the variant's, which may unset them (the
# column derivative has no corridor).
# $(call abutment_corridor,SETTINGS)
abutment_corridor = $(strip $(shell awk '$$1 == "set" && $$2 == "corridor_width" {w = $$3} $$1 == "set" && $$2 == "corridor_height" {h = $$3} \
	$$1 == "unset" {for (i = 2; i <= NF; i++) {if ($$i == "corridor_width") w = ""; if ($$i == "corridor_height") h = ""}} \
	END {print w, h}' $(1)))
ABUTMENT_CORRIDOR := $(call abutment_corridor,$(call level_settings,jinghu_dsp))
ABUTMENT_CHECKS := SS:setup FF:hold
abutment_views = $(1)/jinghu_dsp.lef $(1)/jinghu_dsp_SS.lib $(1)/jinghu_dsp_FF.lib
abutment_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_VARIANT=$(VARIANT) ABUTMENT_OUT=$(1) ABUTMENT_THREADS=$(ABUTMENT_THREADS)
# The tiles' arrangement in the words of the logs, and the lines of the route log that the make output repeats.
ABUTMENT_STACKING := $(if $(filter col,$(VARIANT)),column,row)
ABUTMENT_SIDES := $(if $(filter col,$(VARIANT)),north south,west east)
ABUTMENT_ROUTE_LINES := ^(row|column|corridor|(west|south) pins|stream end|straps|detailed route|DRC check|nets|tiles|FAIL|ABUTMENT)|ERROR|No access point

# $(call check_abutment,LEF,VIEWS,OUT[,SECOND_LEF,SECOND_VIEWS,CORRIDOR,PERIOD_PS]) routes the row (or the
# column), then times the hop at each corner, even after a failed route, so that the log shows every reason.
# LEF and VIEWS are the first tile's. Two different tiles name the second's abstract and views, the first
# tile's corridor and, where it is not the speed grade's, the row's clk period.
check_abutment = rm -rf $(3) && mkdir -p $(3) && failed=0; \
	echo "abutment route of two tiles from $(1)$(if $(4), $(word 1,$(ABUTMENT_SIDES)) and $(4) $(word 2,$(ABUTMENT_SIDES))): $(3)/route.log"; \
	$(call abutment_env,$(3)) ABUTMENT_LEF=$(1) $(if $(4),ABUTMENT_SECOND_LEF=$(4) )ABUTMENT_MARGIN=$(ABUTMENT_MARGIN) \
		ABUTMENT_CORRIDOR='$(if $(4),$(6),$(ABUTMENT_CORRIDOR))' \
		timeout $(ABUTMENT_TIMEOUT) $(call place_and_route,scripts/check_abutment.tcl,$(3)/route.log) || failed=1; \
	grep -E '$(ABUTMENT_ROUTE_LINES)' $(3)/route.log \
		|| tail -n 20 $(3)/route.log; \
	for check in $(ABUTMENT_CHECKS); do corner=$$(echo $$check | cut -d: -f1); kind=$$(echo $$check | cut -d: -f2); \
		echo "abutment $$kind at $$corner: $(3)/timing_$$corner.log"; \
		$(call abutment_env,$(3)) ABUTMENT_CORNER=$$corner ABUTMENT_CHECK=$$kind ABUTMENT_LIB=$(2)/jinghu_dsp_$$corner.lib \
			$(if $(5),ABUTMENT_SECOND_LIB=$(5)/jinghu_dsp_$$corner.lib )$(if $(7),CLK_PERIOD_PS=$(7) )\
			timeout $(ABUTMENT_TIMEOUT) $(call place_and_route,scripts/check_abutment_timing.tcl,$(3)/timing_$$corner.log) || failed=1; \
		grep -E '^(clk period|tile models|worst|FAIL|ABUTMENT)|ERROR' $(3)/timing_$$corner.log || tail -n 20 $(3)/timing_$$corner.log; \
	done; exit $$failed

$(ABUTMENT_OUT)/inputs.sha256: FORCE $(call abutment_views,$(ABUTMENT_VIEWS))
	@$(call write_stamp,$(call abutment_views,$(ABUTMENT_VIEWS)) scripts/check_abutment.tcl scripts/check_abutment_timing.tcl scripts/layout_common.tcl \
		scripts/abutment.mk $(call level_settings,jinghu_dsp),$(PNR_VERSION) $(PLATFORM_DIR) $(ABUTMENT_MARGIN) $(ABUTMENT_CORRIDOR) $(ABUTMENT_CHECKS) \
		clk $(CLK_PERIOD_PS) ps)

$(ABUTMENT_OUT)/passed: $(ABUTMENT_OUT)/inputs.sha256
	@rm -f $@
	@$(call check_abutment,$(ABUTMENT_VIEWS)/jinghu_dsp.lef,$(ABUTMENT_VIEWS),$(ABUTMENT_OUT)/$(ABUTMENT_STACKING))
	@cp $< $@

# SEAM
# The routed layout's own shapes at the west and east edges (the north and south edges of the column
# derivative's tile), against an identical tile at zero gap (scripts/check_seam.tcl). The abstract closes every
# layer up to the edges, so the route above cannot judge them. The check also takes a second, different tile's
# layout, east of (or south of) the first, and then judges the one seam between them (MIXED ROW below).
SEAM_DEF = $(HANDOFF_BACKEND_jinghu_dsp)/6_final.def
SEAM_MACRO_LEF = $(patsubst $(VIEWS)/%,$(HANDOFF_VIEWS)/%,$(MACRO_LEF_jinghu_dsp))
# $(call check_seam,DEF,MACRO_LEF,LOG[,SECOND_DEF,SECOND_MACRO_LEF,FIRST_VARIANT]): DEF and MACRO_LEF are the
# first tile's. Two different tiles name the second's layout and macro abstracts, and the variant whose
# settings the first tile was laid out with (empty for the row product); the second tile's session works in
# the folder named after LOG.
check_seam = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_VARIANT=$(if $(4),$(6),$(VARIANT)) SEAM_DEF=$(1) SEAM_MACRO_LEF='$(2)' \
	$(if $(4),SEAM_SECOND_DEF=$(4) SEAM_SECOND_MACRO_LEF='$(5)' SEAM_WORK=$(basename $(3)) )$(call place_and_route,scripts/check_seam.tcl,$(3)); \
	status=$$?; grep -E '^(tiles|M[1-9] |straps|supply pins|pins|corridor|shapes|FAIL|SEAM)' $(3) || tail -n 20 $(3); exit $$status

$(ABUTMENT_OUT)/seam.sha256: FORCE $(HANDOFF_BACKEND_jinghu_dsp)/6_final.odb $(SEAM_MACRO_LEF)
	@$(call write_stamp,$(SEAM_DEF) $(SEAM_MACRO_LEF) scripts/check_seam.tcl scripts/layout_common.tcl $(call level_settings,jinghu_dsp),$(PNR_VERSION) $(PLATFORM_DIR))

$(ABUTMENT_OUT)/seam_passed: $(ABUTMENT_OUT)/seam.sha256
	@rm -f $@
	@echo "seam of two tiles from $(SEAM_DEF): $(ABUTMENT_OUT)/seam.log"
	@$(call check_seam,$(SEAM_DEF),$(SEAM_MACRO_LEF),$(ABUTMENT_OUT)/seam.log)
	@cp $< $@

check-abutment: $(ABUTMENT_OUT)/passed $(ABUTMENT_OUT)/seam_passed

# MIXED ROW
# A row of two different tiles: the row product's tile west (ABUTMENT_MIXED_WEST, its hand-off) and the tile of
# this call's hand-off east (ABUTMENT_VIEWS), such as the parity derivative's with make VARIANT=par
# check-abutment-mixed. Every pin that the SoC reaches is routed as in the row of one tile, through the row
# product's corridor, whose size comes from the row product's settings; the hop is timed with each tile's own model at the
# row's clk period, the longer of the two products' (their locked limits), since one clk drives the row. Only a
# row takes two tiles here: the column derivative's tiles stack on their own.
# check-abutment-mixed-west puts the tile of this call's hand-off west of the row product's, through its own
# corridor (ABUTMENT_CORRIDOR, from its settings), at the same clk period. check-seam-mixed judges the routed
# layouts' shapes at the seam in both orders: the row product's east edge against this tile's west edge, and this
# tile's east edge against the row product's west edge.
ABUTMENT_MIXED_WEST ?= build/handoff/jinghu_dsp
ABUTMENT_MIXED_OUT := $(ABUTMENT_OUT)/mixed
ABUTMENT_MIXED_SETTINGS := flow/jinghu_dsp/settings.tcl
ABUTMENT_MIXED_CORRIDOR := $(call abutment_corridor,$(ABUTMENT_MIXED_SETTINGS))
ABUTMENT_MIXED_WEST_LIMITS := signoff/dsp_cluster.limits.toml signoff/jinghu_dsp.limits.toml
ABUTMENT_MIXED_PERIOD_PS = $(or $(shell west=$$(python3 scripts/grade_period.py $(ABUTMENT_MIXED_WEST_LIMITS)) \
	&& echo $$(( west > $(CLK_PERIOD_PS) ? west : $(CLK_PERIOD_PS) ))),$(error no clk period of the mixed row from $(ABUTMENT_MIXED_WEST_LIMITS)))
ifneq ($(filter check-abutment-mixed% check-seam-mixed%,$(MAKECMDGOALS)),)
$(if $(filter row,$(ABUTMENT_STACKING)),,$(error $(filter check-abutment-mixed% check-seam-mixed%,$(MAKECMDGOALS)) puts two tiles in a row: call it without VARIANT=$(VARIANT)))
endif
# $(call abutment_mixed,EAST_LEF,OUT): the check of the row product's tile west of the tile that EAST_LEF abstracts,
# with the models of this call's hand-off.
abutment_mixed = $(call check_abutment,$(ABUTMENT_MIXED_WEST)/jinghu_dsp.lef,$(ABUTMENT_MIXED_WEST),$(2),$(1),$(ABUTMENT_VIEWS),$(ABUTMENT_MIXED_CORRIDOR),$(ABUTMENT_MIXED_PERIOD_PS))

$(ABUTMENT_MIXED_OUT)/inputs.sha256: FORCE $(call abutment_views,$(ABUTMENT_MIXED_WEST)) $(call abutment_views,$(ABUTMENT_VIEWS))
	@$(call write_stamp,$(call abutment_views,$(ABUTMENT_MIXED_WEST)) $(call abutment_views,$(ABUTMENT_VIEWS)) scripts/check_abutment.tcl \
		scripts/check_abutment_timing.tcl scripts/layout_common.tcl scripts/abutment.mk $(ABUTMENT_MIXED_SETTINGS) $(ABUTMENT_MIXED_WEST_LIMITS) \
		$(VARIANT_LIMITS),$(PNR_VERSION) $(PLATFORM_DIR) $(ABUTMENT_MARGIN) $(ABUTMENT_MIXED_CORRIDOR) $(ABUTMENT_CHECKS) clk $(ABUTMENT_MIXED_PERIOD_PS) ps)

$(ABUTMENT_MIXED_OUT)/passed: $(ABUTMENT_MIXED_OUT)/inputs.sha256
	@rm -f $@
	@$(call abutment_mixed,$(ABUTMENT_VIEWS)/jinghu_dsp.lef,$(ABUTMENT_MIXED_OUT)/row)
	@cp $< $@

check-abutment-mixed: $(ABUTMENT_MIXED_OUT)/passed

# The other order: the tile of this call's hand-off west, the row product's east.
ABUTMENT_MIXED_WEST_OUT := $(ABUTMENT_OUT)/mixed_west
# $(call abutment_mixed_west,WEST_LEF,OUT): the check of the tile that WEST_LEF abstracts, with the models of
# this call's hand-off and its own corridor, west of the row product's tile.
abutment_mixed_west = $(call check_abutment,$(1),$(ABUTMENT_VIEWS),$(2),$(ABUTMENT_MIXED_WEST)/jinghu_dsp.lef,$(ABUTMENT_MIXED_WEST),$(ABUTMENT_CORRIDOR),$(ABUTMENT_MIXED_PERIOD_PS))

$(ABUTMENT_MIXED_WEST_OUT)/inputs.sha256: FORCE $(call abutment_views,$(ABUTMENT_VIEWS)) $(call abutment_views,$(ABUTMENT_MIXED_WEST))
	@$(call write_stamp,$(call abutment_views,$(ABUTMENT_VIEWS)) $(call abutment_views,$(ABUTMENT_MIXED_WEST)) scripts/check_abutment.tcl \
		scripts/check_abutment_timing.tcl scripts/layout_common.tcl scripts/abutment.mk $(call level_settings,jinghu_dsp) $(ABUTMENT_MIXED_WEST_LIMITS) \
		$(VARIANT_LIMITS),$(PNR_VERSION) $(PLATFORM_DIR) $(ABUTMENT_MARGIN) $(ABUTMENT_CORRIDOR) $(ABUTMENT_CHECKS) clk $(ABUTMENT_MIXED_PERIOD_PS) ps)

$(ABUTMENT_MIXED_WEST_OUT)/passed: $(ABUTMENT_MIXED_WEST_OUT)/inputs.sha256
	@rm -f $@
	@$(call abutment_mixed_west,$(ABUTMENT_VIEWS)/jinghu_dsp.lef,$(ABUTMENT_MIXED_WEST_OUT)/row)
	@cp $< $@

check-abutment-mixed-west: $(ABUTMENT_MIXED_WEST_OUT)/passed

# The seam in both orders, from the row product's routed top (SEAM_MIXED_DEF, whose abstract is in its hand-off)
# and its macros' abstracts, which are the row product's SRAMs and cluster from its hand-off.
SEAM_MIXED_DEF ?= build/jinghu_dsp/backend/6_final.def
SEAM_MIXED_MACRO_LEF ?= $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(dir $(ABUTMENT_MIXED_WEST))dsp_cluster/dsp_cluster.lef
SEAM_MIXED_ORDERS := row_west row_east
$(ABUTMENT_MIXED_OUT)/seam.sha256: FORCE $(SEAM_MIXED_DEF) $(SEAM_MIXED_MACRO_LEF) $(HANDOFF_BACKEND_jinghu_dsp)/6_final.odb $(SEAM_MACRO_LEF)
	@$(call write_stamp,$(SEAM_MIXED_DEF) $(SEAM_MIXED_MACRO_LEF) $(SEAM_DEF) $(SEAM_MACRO_LEF) scripts/check_seam.tcl scripts/layout_common.tcl \
		$(ABUTMENT_MIXED_SETTINGS) $(call level_settings,jinghu_dsp),$(PNR_VERSION) $(PLATFORM_DIR) $(SEAM_MIXED_ORDERS))

$(ABUTMENT_MIXED_OUT)/seam_passed: $(ABUTMENT_MIXED_OUT)/seam.sha256
	@rm -f $@
	@failed=0; \
	echo "seam of the row product's tile from $(SEAM_MIXED_DEF) west of the tile from $(SEAM_DEF): $(ABUTMENT_MIXED_OUT)/seam_row_west.log"; \
	($(call check_seam,$(SEAM_MIXED_DEF),$(SEAM_MIXED_MACRO_LEF),$(ABUTMENT_MIXED_OUT)/seam_row_west.log,$(SEAM_DEF),$(SEAM_MACRO_LEF),)) || failed=1; \
	echo "seam of the tile from $(SEAM_DEF) west of the row product's tile from $(SEAM_MIXED_DEF): $(ABUTMENT_MIXED_OUT)/seam_row_east.log"; \
	($(call check_seam,$(SEAM_DEF),$(SEAM_MACRO_LEF),$(ABUTMENT_MIXED_OUT)/seam_row_east.log,$(SEAM_MIXED_DEF),$(SEAM_MIXED_MACRO_LEF),$(VARIANT))) || failed=1; \
	exit $$failed
	@cp $< $@

check-seam-mixed: $(ABUTMENT_MIXED_OUT)/seam_passed

# The check must fail on an abstract whose reg_addr[5] pin is moved up the west edge to y = 60 um, behind
# the west neighbour's blocked east strip, where the router cannot reach it. The west tile's moved pin is still
# reached from the row's west boundary, so only the east tile's net fails. In the column derivative the pin is
# moved off the west edge onto the south edge at x = 30 um: onto the seam, under the south neighbour's closed
# layers, in the north tile, and onto the column's south boundary in the south tile.
# $(call abutment_bad_case,CASE_FOLDER,SED,OUT,WHAT[,mixed|mixed_west]): the check on a copy of the abstract that
# SED edits, which must move exactly one LEF line for each of its commands, and must fail with the findings of
# CASE_FOLDER. With mixed, the copy is the east tile's, west of which stands the row product's tile as it is;
# with mixed_west, the copy is the west tile's, east of which stands the row product's tile (MIXED ROW).
define abutment_bad_case
	@rm -rf $(3) && mkdir -p $(3)
	@sed -f $(1)/$(2) $(ABUTMENT_VIEWS)/jinghu_dsp.lef > $(3)/jinghu_dsp.lef
	@if [ $$(diff $(ABUTMENT_VIEWS)/jinghu_dsp.lef $(3)/jinghu_dsp.lef | grep -c '^>') -ne $$(grep -c . $(1)/$(2)) ]; \
		then echo "the abstract lacks a pin that $(1)/$(2) moves"; exit 1; fi
	@if ($(if $(filter mixed,$(5)),$(call abutment_mixed,$(3)/jinghu_dsp.lef,$(3)/$(ABUTMENT_STACKING)),$(if $(filter mixed_west,$(5)),$(call abutment_mixed_west,$(3)/jinghu_dsp.lef,$(3)/$(ABUTMENT_STACKING)),$(call check_abutment,$(3)/jinghu_dsp.lef,$(ABUTMENT_VIEWS),$(3)/$(ABUTMENT_STACKING))))) > /dev/null; \
		then echo "the abutment check passed $(4)"; exit 1; fi
	@grep -hoE '^FAIL [^(]*' $(3)/$(ABUTMENT_STACKING)/route.log | sed -E 's/ +$$//; s/overflows [0-9]+ edges/overflows/' \
		| diff $(1)/expected.txt - \
		&& echo "the abutment check fails $(4) as expected"
endef

ABUTMENT_BAD_CASE := tests/cases/$(if $(filter col,$(VARIANT)),abutment_col_bad,abutment_bad)
ABUTMENT_BAD_PIN := $(if $(filter col,$(VARIANT)),a register pin moved onto the south edge,a register pin behind the neighbour's strip)
check-abutment-bad: $(call abutment_views,$(ABUTMENT_VIEWS))
	$(call abutment_bad_case,$(ABUTMENT_BAD_CASE),move_pin.sed,$(ABUTMENT_OUT)/bad,$(ABUTMENT_BAD_PIN))

# In the row it must also fail on pins that the SoC reaches from the row's edges: a west-edge stream input and a
# south-edge scan input moved 20 um into the tile, where no wire from the boundary can reach them.
check-abutment-edges-bad: $(call abutment_views,$(ABUTMENT_VIEWS))
	$(call abutment_bad_case,tests/cases/abutment_edges_bad,move_pins.sed,$(ABUTMENT_OUT)/edges_bad,pins moved off the row's edges)
.PHONY: check-abutment-edges-bad

# In the mixed row it must fail on an east tile whose abstract differs from the west tile's: the east tile's
# reg_wdata[3] moved 20 um into the abstract, where no wire up the west tile's corridor can reach it. The west
# tile's abstract keeps the pin on its edge, so only the east tile's net fails; a check that took the west
# tile's abstract for both would pass, and one that took the east tile's for both would fail on the west
# tile's net too.
check-abutment-mixed-bad: $(call abutment_views,$(ABUTMENT_MIXED_WEST)) $(call abutment_views,$(ABUTMENT_VIEWS))
	$(call abutment_bad_case,tests/cases/abutment_mixed_bad,move_pin.sed,$(ABUTMENT_MIXED_OUT)/bad,an east tile with a register pin moved off its edge,mixed)

# In the other order it must fail on a west tile whose abstract differs from the east tile's: the west tile's
# reg_wdata[3] moved 20 um into the abstract, where no wire from the row's west boundary can reach it. The row
# product's abstract east of it keeps the pin on its edge, so only the west tile's net fails; a check that took
# the row product's abstract for both would pass.
check-abutment-mixed-west-bad: $(call abutment_views,$(ABUTMENT_MIXED_WEST)) $(call abutment_views,$(ABUTMENT_VIEWS))
	$(call abutment_bad_case,tests/cases/abutment_mixed_west_bad,move_pin.sed,$(ABUTMENT_MIXED_WEST_OUT)/bad,a west tile with a register pin moved off its edge,mixed_west)
.PHONY: check-abutment-mixed check-abutment-mixed-west check-abutment-mixed-bad check-abutment-mixed-west-bad check-seam-mixed

# In the mixed row the seam check must fail on two hand-made DEFs of the tile's outline, each of which passes
# beside a copy of itself: tile_a with its stream pins at y = 93.6 um and a VDD strap on M8, tile_b with its
# stream pins at y = 93.84 um, VDD and VSS straps on M8 and a wire of the net stray on M4 0.015 um from its west
# edge (more than half the spacing) at y = 93.6 um. With tile_a west, tile_b's VSS strap, both stream pins and
# the stray wire, which meets tile_a's s_out pin, are findings; with tile_b west, the VSS strap and both stream
# pins. A check that took one tile for both would pass.
SEAM_MIXED_BAD := $(ABUTMENT_OUT)/seam_mixed_bad
SEAM_MIXED_BAD_CASE := tests/cases/seam_mixed_bad
# $(call seam_mixed_bad,WEST,EAST): the seam check of tile WEST west of tile EAST must fail with the findings of
# expected_WEST_west.txt.
define seam_mixed_bad
	@if ($(call check_seam,$(SEAM_MIXED_BAD_CASE)/tile_$(1).def,,$(SEAM_MIXED_BAD)/tile_$(1)_west.log,$(SEAM_MIXED_BAD_CASE)/tile_$(2).def,,$(VARIANT))) > /dev/null; \
		then echo "the seam check passed tile_$(1) west of tile_$(2)"; exit 1; fi
	@grep '^FAIL' $(SEAM_MIXED_BAD)/tile_$(1)_west.log | diff $(SEAM_MIXED_BAD_CASE)/expected_$(1)_west.txt -
endef
check-seam-mixed-bad:
	@rm -rf $(SEAM_MIXED_BAD) && mkdir -p $(SEAM_MIXED_BAD)
	@for tile in a b; do \
		if ! ($(call check_seam,$(SEAM_MIXED_BAD_CASE)/tile_$$tile.def,,$(SEAM_MIXED_BAD)/tile_$$tile.log)) > /dev/null; \
			then echo "the seam check fails tile_$$tile beside a copy of itself: $(SEAM_MIXED_BAD)/tile_$$tile.log"; exit 1; fi; \
	done
	$(call seam_mixed_bad,a,b)
	$(call seam_mixed_bad,b,a)
	@echo "the seam check fails two tiles that pass beside copies of themselves, in both orders, as expected"
.PHONY: check-seam-mixed-bad

# The seam check must fail on a hand-made DEF of the tile's outline with a signal wire on M3 run into the east
# edge and a VSS strap on M8 that reaches the east edge alone. In the column derivative it must fail on a
# hand-made DEF of the column tile's outline with a signal wire on M5 run into the north edge, a VSS strap and
# supply pin on M9 that reach the south edge alone, and a scan pin on the south edge.
SEAM_BAD := $(ABUTMENT_OUT)/seam_bad
SEAM_BAD_CASE := tests/cases/$(if $(filter col,$(VARIANT)),seam_col_bad,seam_bad)
SEAM_BAD_FAULTS := $(if $(filter col,$(VARIANT)),the wire at the north edge and the lone strap and scan pin at the south edge,the wire and the lone strap at the east edge)
check-seam-bad:
	@rm -rf $(SEAM_BAD) && mkdir -p $(SEAM_BAD)
	@if ($(call check_seam,$(SEAM_BAD_CASE)/jinghu_dsp.def,,$(SEAM_BAD)/seam.log)) > /dev/null; \
		then echo "the seam check passed a wire and a strap that meet the neighbour"; exit 1; fi
	@grep '^FAIL' $(SEAM_BAD)/seam.log | diff $(SEAM_BAD_CASE)/expected.txt - \
		&& echo "the seam check fails $(SEAM_BAD_FAULTS) as expected"
.PHONY: check-abutment check-abutment-bad check-seam-bad
