# OWN CHECKS
# The targets that the sign-off command does not measure. Each check prints its figures and one verdict line,
# and fails when it cannot run. Each has a case in tests/cases that it must fail.
include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks

# NETLISTS
# CHECK_STAGE names the netlists judged: synth, place (the stitched netlist) or final (the routed one).
# FINAL_LAYOUT names the folder of the final layouts.
CHECK_STAGE ?= place
FINAL_LAYOUT ?= backend
check_rtl = $(RTL_$(1))
synth_netlist = $(BUILD)/$(1)/synth/$(1).v
# The cluster's views of the final layouts, for the checks that time one level alone.
FINAL_VIEWS := $(VIEWS)
stage_netlist = $(if $(filter synth,$(2)),$(call synth_netlist,$(1)),$(BUILD)/$(1)/$(if $(filter final,$(2)),$(FINAL_LAYOUT)/6_final.v,layout/3_place.v))
stage_netlists_dsp_cluster = $(call stage_netlist,dsp_cluster,$(1))
stage_netlists_jinghu_dsp = $(call stage_netlist,jinghu_dsp,$(1)) $(call stage_netlist,dsp_cluster,$(1))
require_files = for file in $(1); do test -f $$file || { echo "$(2) FAIL: $$file is missing"; exit 1; }; done
# The benches that run clk at its functional period take it from the speed grade as a define.
CLK_DEFINE = CLK_PERIOD_PS=$(CLK_PERIOD_PS)

# CELL MODELS
# The kit has functional models for its RVT cells only. The LVT and SLVT cells have the same functions, so
# their models are copies under the other names, made in the build folder.
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
# A variant with SRAMs of its own simulates their models from its patched copy (flow/variant.mk). A product with
# sources of its own has its checks that read RTL read its design descriptions, which are made first.
ifneq ($(VARIANT_SRAMS),)
MACRO_MODELS := $(foreach sram,$(VARIANT_SRAMS),$(VARIANT_SRC)/tb/models/$(sram).sv)
endif
ifneq ($(VARIANT_PATCHES),)
$(foreach level,$(LEVELS),check-reset-x-$(level)) check-bank-latency: $(VARIANT_DESIGNS)
endif

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
		for file in $(KIT_MODELS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; done; \
	done > $@.next && mv -f $@.next $@

# SCAN SHIFT
# $(call scan_shift,LEVEL,WORK_DIR,NETLISTS) traces each chain's length, then flushes a pattern through it.
# SCAN_NETLISTS_<level> names other netlists, the top's first.
scan_shift = rm -rf $(2) && mkdir -p $(2) && $(call require_files,$(3),scan shift) && \
	{ python3 scripts/scan_chains.py $(1) $(2)/chains.svh $(3) > $(2)/trace.log || { cat $(2)/trace.log; exit 1; }; } && \
	{ $(call simulate_netlist,check_scan_shift,$(2),LEVEL_$(1),$(CELL_MODELS) $(MACRO_MODELS) $(3) \
		scripts/check_scan_shift.sv,$(2)/shift.log); \
	grep -E '^(chain [0-9]+: |SCAN SHIFT )' $(2)/shift.log || tail -n 20 $(2)/shift.log; \
	grep -q '^SCAN SHIFT PASS' $(2)/shift.log; }

define scan_shift_rules
scan_netlists_$(1) = $$(or $$(SCAN_NETLISTS_$(1)),$$(call stage_netlists_$(1),$$(CHECK_STAGE)))

check-scan-shift-$(1): $(CELL_MODELS)
	@echo "scan shift of $(1): $$(scan_netlists_$(1))"
	@$$(call scan_shift,$(1),$(CHECKS_DIR)/scan_shift_$(1),$$(scan_netlists_$(1)))
.PHONY: check-scan-shift-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# The check must fail on a cluster netlist with two chains crossed and a third broken.
check-scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@$(call require_files,$(call stage_netlist,dsp_cluster,$(CHECK_STAGE)),scan shift)
	@python3 tests/cases/scan_shift_bad/break_chains.py $(call stage_netlist,dsp_cluster,$(CHECK_STAGE)) \
		$(CHECKS_DIR)/scan_shift_bad.v > /dev/null
	@if $(call scan_shift,dsp_cluster,$(CHECKS_DIR)/scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad.v) > /dev/null; \
		then echo "the scan shift check passed a broken netlist"; exit 1; fi
	@grep -oE '^chain [0-9]+: .*(pass|FAIL)$$' $(CHECKS_DIR)/scan_shift_bad/shift.log | sed -E 's/^(chain [0-9]+):.* /\1 /' \
		| diff tests/cases/scan_shift_bad/expected.txt - && echo "the scan shift check fails the broken netlist as expected"
.PHONY: check-scan-shift-bad

# FOUR-STATE RESET
# The RTL and the netlists of RESET_STAGES, each started unknown, reset and left idle. The row product also reads
# its CLIP register in every cluster after the idle edges (RESET_DEFINES): the flag has a reset and takes the
# three clip registers, which have none, on every edge, so a clip register that is not known after reset leaves
# the flag unknown too. The parity derivative, which carries the row product's RTL, reads CLIP too, and PERR and
# PERR_CTRL of every cluster and of the top, beside STATUS (its bit 4, perr), which every level reads.
RESET_STAGES ?= synth $(CHECK_STAGE)
RESET_DEFINES_row := CLIP_REGISTER
RESET_DEFINES_par := CLIP_REGISTER PARITY_REGISTERS
RESET_DEFINES := $(RESET_DEFINES_$(or $(VARIANT),row))
reset_x_rtl = $(call simulate_rtl,check_reset_x,$(2),LEVEL_$(1) $(CLK_DEFINE) $(4),$(3) $(MODELS) \
	scripts/check_reset_x.sv,$(2)/rtl.log); \
	grep -E 'unknown|^clk period| ns: read |^RESET X ' $(2)/rtl.log || tail -n 20 $(2)/rtl.log; grep -q '^RESET X PASS' $(2)/rtl.log

define reset_x_rules
check-reset-x-$(1): $(CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/reset_x_$(1) && mkdir -p $(CHECKS_DIR)/reset_x_$(1)
	@echo "four-state reset of $(1), RTL: $(CHECKS_DIR)/reset_x_$(1)/rtl.log"
	@$$(call reset_x_rtl,$(1),$(CHECKS_DIR)/reset_x_$(1),$$(call check_rtl,$(1)),$(RESET_DEFINES))
	@for stage in $(RESET_STAGES); do \
		case $$$$stage in \
			synth) netlists="$$(call stage_netlists_$(1),synth)";; \
			place) netlists="$$(call stage_netlists_$(1),place)";; \
			final) netlists="$$(call stage_netlists_$(1),final)";; \
			*) echo "four-state reset FAIL: no stage $$$$stage"; exit 1;; \
		esac; \
		log=$(CHECKS_DIR)/reset_x_$(1)/$$$$stage.log; \
		echo "four-state reset of $(1), $$$$stage netlist: $$$$log"; \
		$$(call require_files,$$$$netlists,four-state reset); \
		$$(call simulate_netlist,check_reset_x,$(CHECKS_DIR)/reset_x_$(1),LEVEL_$(1) $$(CLK_DEFINE) $(RESET_DEFINES),$(CELL_MODELS) \
			$(MACRO_MODELS) $$$$netlists scripts/check_reset_x.sv,$$$$log); \
		grep -E 'unknown|^clk period| ns: read |^RESET X ' $$$$log || tail -n 20 $$$$log; \
		grep -q '^RESET X PASS' $$$$log || exit 1; \
	done
.PHONY: check-reset-x-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call reset_x_rules,$(level))))

# The check must fail on a copy of the RTL in which the input FIFO's count has no reset.
RESET_BAD := $(CHECKS_DIR)/reset_x_bad
check-reset-x-bad:
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD) && cp -r rtl $(RESET_BAD)/
	@patch -s -d $(RESET_BAD) -p1 < tests/cases/reset_x_bad/stream_in_count.patch
	@if $(call reset_x_rtl,jinghu_dsp,$(RESET_BAD),$(addprefix $(RESET_BAD)/,$(FROZEN_RTL_jinghu_dsp))) > /dev/null; \
		then echo "the four-state reset check passed a register without reset"; exit 1; fi
	@grep -oE '[^ ]+ is unknown$$' $(RESET_BAD)/rtl.log | diff tests/cases/reset_x_bad/expected.txt - \
		&& echo "the four-state reset check fails the register without reset as expected"
.PHONY: check-reset-x-bad

# The read of CLIP must fail on a copy of the cluster's RTL that answers 0x270 from a register without reset.
RESET_CLIP_BAD := $(CHECKS_DIR)/reset_x_clip_bad
check-reset-x-clip-bad:
	@rm -rf $(RESET_CLIP_BAD) && mkdir -p $(RESET_CLIP_BAD) && cp -r rtl $(RESET_CLIP_BAD)/
	@patch -s -d $(RESET_CLIP_BAD) -p1 < tests/cases/reset_x_clip_bad/unknown_flag.patch
	@if $(call reset_x_rtl,dsp_cluster,$(RESET_CLIP_BAD),$(addprefix $(RESET_CLIP_BAD)/,$(FROZEN_RTL_dsp_cluster)),CLIP_REGISTER) > /dev/null; \
		then echo "the four-state reset check passed a CLIP register without reset"; exit 1; fi
	@grep -oE '[^ ]+ is unknown$$' $(RESET_CLIP_BAD)/rtl.log | diff tests/cases/reset_x_clip_bad/expected.txt - \
		&& echo "the four-state reset check fails the CLIP register without reset as expected"
.PHONY: check-reset-x-clip-bad

# The reads of the parity derivative's PERR (make VARIANT=par) must fail on a copy of its patched RTL in which
# the parity log's sticky bits have no reset, at the top and in every cluster. The expected list holds the names
# found unknown and each register read that returned unknown bits.
RESET_PERR_BAD := $(CHECKS_DIR)/reset_x_perr_bad
check-reset-x-perr-bad: $(VARIANT_DESIGNS)
	@$(if $(filter par,$(VARIANT)),,echo "check-reset-x-perr-bad needs VARIANT=par"; exit 1)
	@rm -rf $(RESET_PERR_BAD) && mkdir -p $(RESET_PERR_BAD) && cp -r $(VARIANT_SRC)/rtl $(RESET_PERR_BAD)/
	@patch -s -d $(RESET_PERR_BAD) -p1 < tests/cases/reset_x_perr_bad/sticky_no_reset.patch
	@if $(call reset_x_rtl,jinghu_dsp,$(RESET_PERR_BAD),$(patsubst $(VARIANT_SRC)/%,$(RESET_PERR_BAD)/%,$(RTL_jinghu_dsp)),$(RESET_DEFINES)) > /dev/null; \
		then echo "the four-state reset check passed PERR sticky bits without reset"; exit 1; fi
	@grep -oE '([^ ]+ is unknown|read 0x[0-9a-f]{4} = 0x[0-9a-fA-FxXzZ]*[xXzZ][0-9a-fA-FxXzZ]*)$$' $(RESET_PERR_BAD)/rtl.log \
		| diff tests/cases/reset_x_perr_bad/expected.txt - \
		&& echo "the four-state reset check fails the PERR sticky bits without reset as expected"
.PHONY: check-reset-x-perr-bad

# SLVT SHARE
# The synthesized netlist and the layout of CHECK_STAGE, taps and fillers left out.
SLVT_MAX_PCT := 28
stage_def = $(BUILD)/$(1)/$(if $(filter final,$(2)),$(FINAL_LAYOUT)/6_final.def,layout/3_place.def)

define vt_share_rules
check-vt-share-$(1):
	@python3 scripts/check_vt_share.py $(SLVT_MAX_PCT) $$(call synth_netlist,$(1)) $$(call stage_def,$(1),$$(CHECK_STAGE))
.PHONY: check-vt-share-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call vt_share_rules,$(level))))

check-vt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_vt_share.py $(SLVT_MAX_PCT) tests/cases/vt_share_bad/netlist.v > $(CHECKS_DIR)/vt_share_bad.log; \
		then echo "the SLVT share check passed a netlist with 30% SLVT"; exit 1; fi
	@grep -q ': 10 cells, .* SLVT 3 (30.0%): FAIL$$' $(CHECKS_DIR)/vt_share_bad.log \
		&& echo "the SLVT share check fails the netlist with 30% SLVT as expected"
.PHONY: check-vt-share-bad

# UTILIZATION AND CHANNELS
# The floorplan check of the layout, run on the DEF of CHECK_STAGE. It holds the cluster to its utilization
# target and the top's channels to their width. FLOORPLAN_DEF_<level> names another DEF.
floorplan_check = $(call layout_env,$(1),$(LAYOUT_CORNER)) CHECK_DEF=$(2) CHECK_ROUTED=$(4) openroad -exit -no_init \
	scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(utilization|channel|FAIL|floorplan check)' $(3) || tail -n 20 $(3); exit $$status

define utilization_rules
floorplan_def_$(1) = $$(or $$(FLOORPLAN_DEF_$(1)),$$(call stage_def,$(1),$$(CHECK_STAGE)))

check-utilization-$(1):
	@mkdir -p $(CHECKS_DIR)
	@echo "utilization and channels of $(1): $$(floorplan_def_$(1))"
	@$$(call require_files,$$(floorplan_def_$(1)),utilization)
	@$$(call floorplan_check,$(1),$$(floorplan_def_$(1)),$(CHECKS_DIR)/utilization_$(1).log,$$(if $$(filter final,$$(CHECK_STAGE)),1,0))
.PHONY: check-utilization-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call utilization_rules,$(level))))

# The check must fail on a routed cluster with its logic cells doubled or halved, and on a top with one
# channel widened.
UTILIZATION_BAD := $(CHECKS_DIR)/utilization_bad
check-utilization-bad:
	@rm -rf $(UTILIZATION_BAD) && mkdir -p $(UTILIZATION_BAD)
	@$(call require_files,$(call stage_def,dsp_cluster,place) $(call stage_def,jinghu_dsp,place),utilization)
	@awk -f tests/cases/utilization_bad/double_cells.awk $(call stage_def,dsp_cluster,place) $(call stage_def,dsp_cluster,place) > $(UTILIZATION_BAD)/dsp_cluster_full.def
	@awk -f tests/cases/utilization_bad/drop_cells.awk $(call stage_def,dsp_cluster,place) > $(UTILIZATION_BAD)/dsp_cluster_empty.def
	@awk -f tests/cases/utilization_bad/open_channel.awk $(call stage_def,jinghu_dsp,place) > $(UTILIZATION_BAD)/jinghu_dsp.def
	@if ($(call floorplan_check,dsp_cluster,$(UTILIZATION_BAD)/dsp_cluster_full.def,$(UTILIZATION_BAD)/dsp_cluster_full.log,1)) > /dev/null; \
		then echo "the utilization check passed a cluster at too high a utilization"; exit 1; fi
	@if ($(call floorplan_check,dsp_cluster,$(UTILIZATION_BAD)/dsp_cluster_empty.def,$(UTILIZATION_BAD)/dsp_cluster_empty.log,1)) > /dev/null; \
		then echo "the utilization check passed a cluster at too low a utilization"; exit 1; fi
	@if ($(call floorplan_check,jinghu_dsp,$(UTILIZATION_BAD)/jinghu_dsp.def,$(UTILIZATION_BAD)/jinghu_dsp.log,1)) > /dev/null; \
		then echo "the channel check passed a top with a channel too wide"; exit 1; fi
	@cat $(UTILIZATION_BAD)/dsp_cluster_full.log $(UTILIZATION_BAD)/dsp_cluster_empty.log $(UTILIZATION_BAD)/jinghu_dsp.log \
		| grep -oE '^FAIL (utilization [0-9.]+% is (above|below)|the channel between [a-z0-9_]+ and [a-z0-9_]+)' \
		| sed -E 's/utilization [0-9.]+% is/utilization is/' \
		| diff tests/cases/utilization_bad/expected.txt - \
		&& echo "the utilization and channel checks fail the doubled and the halved cluster and the widened channel as expected"
.PHONY: check-utilization-bad

# COLUMN DERIVATIVE'S FLOORPLAN AND SPARES
# The floorplan check must hold the column tile (LAYOUT_VARIANT=col, whichever VARIANT make runs) to its targets
# and fail on a hand-made tile (tests/cases/floorplan_col_bad/column_tile.py) 288.360 um tall, which is no whole
# number of M4 pitches, with s_out_data[1] one track off the x of s_in_data[1]. The spare check must read the
# column cluster's spare areas and fail on a hand-made column cluster (tests/cases/spares_col_bad/
# column_cluster.py) with a spare east of them, which the row cluster's areas would take, and spares over 2% of
# its cells.
COL_BAD := $(CHECKS_DIR)/col_bad
COL_BAD_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef tests/cases/floorplan_col_bad/dsp_cluster.lef
check-floorplan-col-bad:
	@mkdir -p $(COL_BAD)
	@python3 tests/cases/floorplan_col_bad/column_tile.py $(COL_BAD)/jinghu_dsp.def
	@if $(call layout_env,jinghu_dsp,$(LAYOUT_CORNER)) LAYOUT_VARIANT=col LAYOUT_MACRO_LEF='$(COL_BAD_LEF)' \
		CHECK_DEF=$(COL_BAD)/jinghu_dsp.def openroad -exit -no_init scripts/check_floorplan.tcl > $(COL_BAD)/floorplan.log 2>&1; \
		then echo "floorplan check passed a bad column tile"; exit 1; fi
	@grep '^FAIL' $(COL_BAD)/floorplan.log | diff tests/cases/floorplan_col_bad/expected.txt - \
		&& echo "floorplan check fails the column tile off the M4 pitch and the s_out pin off its s_in as expected"
.PHONY: check-floorplan-col-bad

check-spares-col-bad:
	@mkdir -p $(COL_BAD)
	@python3 tests/cases/spares_col_bad/column_cluster.py $(COL_BAD)/dsp_cluster.def
	@if $(call layout_env,dsp_cluster,$(LAYOUT_CORNER)) LAYOUT_VARIANT=col CHECK_DEF=$(COL_BAD)/dsp_cluster.def \
		openroad -exit -no_init scripts/check_spares.tcl > $(COL_BAD)/spares.log 2>&1; \
		then echo "the spare check passed bad spares in a column cluster"; exit 1; fi
	@grep '^FAIL' $(COL_BAD)/spares.log | diff tests/cases/spares_col_bad/expected.txt - \
		&& echo "the spare check fails the spare outside the column cluster's areas and the share over 2% as expected"
.PHONY: check-spares-col-bad

# BANK AND LINK LATENCY
# RTL simulation of the top running a generated program in which every cluster reads every bank once,
# without contention, and passes each word on over the link.
bank_latency = mkdir -p $(1) && python3 scripts/bank_latency_case.py $(1)/setup.hex && \
	{ $(call simulate_rtl,check_bank_latency,$(1),$(CLK_DEFINE),$(2) $(MODELS) scripts/check_bank_latency.sv \
		+setup=$(1)/setup.hex,$(1)/latency.log); \
	grep -E '^clk period|cycles|^cluster +bank|^ +[0-9]|FAIL|^BANK LATENCY ' $(1)/latency.log || tail -n 20 $(1)/latency.log; \
	grep -q '^BANK LATENCY PASS' $(1)/latency.log; }

check-bank-latency:
	@rm -rf $(CHECKS_DIR)/bank_latency
	@echo "bank and link latency: $(CHECKS_DIR)/bank_latency/latency.log"
	@$(call bank_latency,$(CHECKS_DIR)/bank_latency,$(call check_rtl,jinghu_dsp))
.PHONY: check-bank-latency

# The check must fail on a copy of the RTL with one more register in front of each cluster's shared-memory port
# register and two more in front of its link port register.
BANK_LATENCY_BAD := $(CHECKS_DIR)/bank_latency_bad
check-bank-latency-bad:
	@rm -rf $(BANK_LATENCY_BAD) && mkdir -p $(BANK_LATENCY_BAD) && cp -r rtl $(BANK_LATENCY_BAD)/
	@patch -s -d $(BANK_LATENCY_BAD) -p1 < tests/cases/bank_latency_bad/late_ports.patch
	@if ($(call bank_latency,$(BANK_LATENCY_BAD),$(addprefix $(BANK_LATENCY_BAD)/,$(FROZEN_RTL_jinghu_dsp)))) > /dev/null; \
		then echo "the bank latency check passed late port registers"; exit 1; fi
	@grep -E ': FAIL$$' $(BANK_LATENCY_BAD)/latency.log | diff tests/cases/bank_latency_bad/expected.txt - \
		&& echo "the bank latency check fails the late port registers as expected"
.PHONY: check-bank-latency-bad

# FLAT TIMING
# Setup, hold, clock insertion and skew of the routed top with the routed cluster in each of its four places,
# one session for each corner and mode. Insertion is judged at the slow corner. A variant with SRAMs of its own
# times its own constraints and SRAMs (FLAT_SDC, FLAT_SRAMS).
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_LATENCY_PS := 595
FLAT_SKEW_PS := 100
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
	FLAT_TOP_NETLIST=$(BUILD)/jinghu_dsp/$(FINAL_LAYOUT)/6_final.v FLAT_BLOCK_NETLIST=$(BUILD)/dsp_cluster/$(FINAL_LAYOUT)/6_final.v \
	FLAT_TOP_SPEF=$(BUILD)/jinghu_dsp/$(FINAL_LAYOUT)/6_final_$(1).spef FLAT_BLOCK_SPEF=$(BUILD)/dsp_cluster/$(FINAL_LAYOUT)/6_final_$(1).spef \
	FLAT_LATENCY_PS=$(FLAT_LATENCY_PS) FLAT_SKEW_PS=$(FLAT_SKEW_PS) FLAT_LATENCY_CORNER=SS FLAT_EXTRA_SDC=$(3)$(if $(VARIANT_SDC_DIR), \
	FLAT_SDC=$(call level_sdc,jinghu_dsp,$(2)) FLAT_SRAMS='$(VARIANT_SRAMS)')
flat_summary = grep -E '^(FAIL|FLAT TIMING|setup|hold|clock sinks|insertion|earliest|latest|skew|derated|drivers)' $(1) \
	|| tail -n 20 $(1)

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@failed=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		log=$(CHECKS_DIR)/flat_timing/$${corner}_$$mode.log; \
		echo "flat timing at $$corner in $$mode: $$log"; \
		$(call flat_env,$$corner,$$mode,) $(call time_flat,scripts/flat_timing.tcl,$$log); \
		$(call flat_summary,$$log); \
		grep -q '^FLAT TIMING PASS' $$log || failed=1; \
	done; done; exit $$failed
.PHONY: check-flat-timing

# The check must fail at the slow corner when the clock reaches the pin 700 ps late and setup loses a period.
# Each bad input is held to the findings that it is made for: the late clock to its setup and insertion misses,
# the derated clock to its clock findings. What else the derated clock breaks depends on the layout (on one
# layout of the column derivative it missed hold and met setup by 5.3 ps, on the next it missed setup too), so
# that is not asked for.
check-flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@if $(call flat_env,SS,func,tests/cases/flat_timing_bad/late_clock.sdc) \
		$(call time_flat,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/bad.log); \
		then echo "the flat timing check passed a late clock"; exit 1; fi
	@if $(call flat_env,SS,func,tests/cases/flat_timing_bad/wide_derate.sdc) \
		$(call time_flat,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/bad_derate.log); \
		then echo "the flat timing check passed a clock derated by 30%"; exit 1; fi
	@{ grep -ohE '^FAIL (setup misses|insertion|skew|derated skew)' $(CHECKS_DIR)/flat_timing/bad.log; \
		grep -ohE '^FAIL (skew|derated skew)' $(CHECKS_DIR)/flat_timing/bad_derate.log; } \
		| diff tests/cases/flat_timing_bad/expected.txt - \
		&& echo "the flat timing check fails the late clock and the derated clock as expected"
.PHONY: check-flat-timing-bad

# CONGESTION REPORT
# The route stage reads every entry of the router's congestion report (flow/congestion.tcl). The reading must
# take a well-formed report whole and stop on one with an entry that it cannot read.
CONGESTION_BAD := tests/cases/congestion_bad
check-congestion-parse-bad:
	@mkdir -p $(CHECKS_DIR)
	@tclsh flow/congestion.tcl $(CONGESTION_BAD)/good.rpt 0.25 > $(CHECKS_DIR)/congestion_good.log \
		|| { cat $(CHECKS_DIR)/congestion_good.log; echo "the congestion report reading failed a well-formed report"; exit 1; }
	@grep -qx 'congestion report $(CONGESTION_BAD)/good.rpt: 2 edges within the reserve, 1 beyond it' \
		$(CHECKS_DIR)/congestion_good.log || { echo "the congestion report reading misread a well-formed report"; exit 1; }
	@if tclsh flow/congestion.tcl $(CONGESTION_BAD)/bad.rpt 0.25 > $(CHECKS_DIR)/congestion_bad.log; \
		then echo "the congestion report reading passed a report with a mangled entry"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/congestion_bad.log | diff $(CONGESTION_BAD)/expected.txt - \
		&& echo "the congestion report reading fails the mangled entry as expected"
.PHONY: check-congestion-parse-bad

# LANE USAGE
# The usage of M3 and M4 in the lanes of the top's station column at its placement (scripts/lane_usage.tcl): the
# place stage's global route run again on build[/<variant>]/jinghu_dsp/layout/3_place.odb in a session of its own,
# which writes nothing back and runs no stage (the database must exist). The bad case moves the parity macro onto
# a bank in a copy of the derivative's placed DEF and asks for layers that the route lacks (make VARIANT=par).
LANE_USAGE_THREADS := 4
LANE_USAGE_BAD := tests/cases/lane_usage_bad
# $(call lane_usage,DATABASE,LOG,SETTINGS)
lane_usage = $(call layout_env,jinghu_dsp,$(LAYOUT_CORNER)) LAYOUT_OUT=$(CHECKS_DIR)/lane_usage \
	LAYOUT_THREADS=$(LANE_USAGE_THREADS) LANE_USAGE_DB=$(1) $(3) timeout $(CHECK_TIMEOUT) \
	$(call place_and_route,scripts/lane_usage.tcl,$(2))
lane-usage:
	@$(call require_files,$(LAYOUT_jinghu_dsp)/3_place.odb,lane usage)
	@mkdir -p $(CHECKS_DIR)/lane_usage
	@$(call lane_usage,$(LAYOUT_jinghu_dsp)/3_place.odb,$(CHECKS_DIR)/lane_usage/lane_usage.log,) \
		|| { grep -E '^(FAIL|LANE USAGE)' $(CHECKS_DIR)/lane_usage/lane_usage.log || tail -n 20 $(CHECKS_DIR)/lane_usage/lane_usage.log; exit 1; }
	@sed -n '/^lane usage of/,$$p' $(CHECKS_DIR)/lane_usage/lane_usage.log
check-lane-usage-bad:
	@$(call require_files,$(LAYOUT_jinghu_dsp)/3_place.def,lane usage bad case)
	@mkdir -p $(CHECKS_DIR)/lane_usage
	@sed -f $(LANE_USAGE_BAD)/move_parity.sed $(LAYOUT_jinghu_dsp)/3_place.def > $(CHECKS_DIR)/lane_usage/bad.def
	@if $(call lane_usage,$(CHECKS_DIR)/lane_usage/bad.def,$(CHECKS_DIR)/lane_usage/bad.log,LANE_USAGE_LAYERS='M3 M8 M10'); \
		then echo "the lane usage reading passed a parity macro on a bank and layers that the route lacks"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/lane_usage/bad.log | diff $(LANE_USAGE_BAD)/expected.txt - \
		&& echo "the lane usage reading fails the parity macro on a bank and the missing layers as expected"
.PHONY: lane-usage check-lane-usage-bad

# GRADE FIGURES
# scripts/grade_figures.py tables two speed grades from their sign-off reports and final DEFs. It must table
# well-formed reports and layouts exactly, and print no table, but a finding each, for a report without
# leakage_power_mw, a DEF that the grade's report did not sign off, a missing report and a top DEF with
# taps, fillers and blocks alone.
GRADE_FIGURES_CASE := tests/cases/grade_figures_bad
# The script runs in the case's folder, for short file lists; it names the files from the repository all the same.
grade_figures = cd $(GRADE_FIGURES_CASE) && python3 $(CURDIR)/scripts/grade_figures.py
check-grade-figures-bad:
	@mkdir -p $(CHECKS_DIR)
	@($(grade_figures) --grade "900 MHz=cluster_900.json,top.json,cluster_900.def,top.def" \
		--grade "1.0 GHz=cluster_1ghz.json,top.json,cluster_1ghz.def,top.def" \
		--run-note "Hand-made reports and layouts of the case grade_figures_bad.") > $(CHECKS_DIR)/grade_figures_good.rst \
		|| { echo "the grade table failed well-formed reports and layouts"; exit 1; }
	@diff $(GRADE_FIGURES_CASE)/expected_table.rst $(CHECKS_DIR)/grade_figures_good.rst \
		|| { echo "the grade table of well-formed reports and layouts differs from the expected one"; exit 1; }
	@if ($(grade_figures) --grade "900 MHz=cluster_no_leakage.json,top.json,cluster_900.def,top.def" \
		--grade "1.0 GHz=cluster_1ghz.json,no_such_report.json,cluster_900.def,top_empty.def") \
		> $(CHECKS_DIR)/grade_figures_bad.rst 2> $(CHECKS_DIR)/grade_figures_bad.log; \
		then echo "the grade table passed a report without a figure, a missing report and DEFs it cannot use"; exit 1; fi
	@test ! -s $(CHECKS_DIR)/grade_figures_bad.rst || { echo "the grade table printed a table beside its findings"; exit 1; }
	@grep '^FAIL' $(CHECKS_DIR)/grade_figures_bad.log | diff $(GRADE_FIGURES_CASE)/expected.txt - \
		&& echo "the grade table fails the missing figure, the missing report and the DEFs it cannot use as expected"
.PHONY: check-grade-figures-bad

# PORT SLACKS
# The worst setup slack at SS and hold slack at FF of each interface group of the cluster (PORTS BY INTERFACE
# in constraints/dsp_cluster.func.sdc), as the partition budget table of doc/integration.rst gives them: the
# cluster from its input ports and to its output ports, and the top into the input pins of its cluster
# instances, through the cluster's view of the corner. Each level's routed layout in FINAL_LAYOUT is timed
# alone with its own SPEF, one session a level and corner (scripts/port_slacks.tcl). PORT_SLACKS_GROUPS may name
# other groups, PORT_SLACKS_LEVELS one level.
PORT_SLACKS_LEVELS ?= $(LEVELS)
PORT_SLACKS_CORNERS := SS FF
PORT_SLACKS_THREADS := 4
PORT_SLACKS_GROUPS ?= $(call level_sdc,dsp_cluster,func)
port_slacks_env = $(call layout_env,$(1),$(2)) LAYOUT_OUT=$(CHECKS_DIR)/port_slacks LAYOUT_THREADS=$(PORT_SLACKS_THREADS) \
	LAYOUT_MACRO_LEF='$(call level_macro_lef,$(1),$(FINAL_VIEWS))' LAYOUT_MACRO_LIB='$(call corner_macro_libs,$(1),$(2),$(FINAL_VIEWS))' \
	PORT_SLACKS_DB=$(BUILD)/$(1)/$(FINAL_LAYOUT)/6_final.odb PORT_SLACKS_SPEF=$(BUILD)/$(1)/$(FINAL_LAYOUT)/6_final_$(2).spef \
	PORT_SLACKS_GROUPS=$(3)
# $(call port_slacks,LEVEL,CORNER,GROUPS,LOG[,SCOPE]); SCOPE "ports" has the top time its own ports.
port_slacks = $(call port_slacks_env,$(1),$(2),$(3)) PORT_SLACKS_SCOPE='$(5)' timeout $(CHECK_TIMEOUT) \
	$(call place_and_route,scripts/port_slacks.tcl,$(4)); \
	grep -E '^(FAIL|PORT SLACKS|[a-z_]+_(in|out)puts (setup|hold) )' $(4) || tail -n 20 $(4); grep -q '^PORT SLACKS PASS' $(4)

port-slacks:
	@mkdir -p $(CHECKS_DIR)/port_slacks
	@failed=0; \
	$(foreach level,$(PORT_SLACKS_LEVELS),$(foreach corner,$(PORT_SLACKS_CORNERS),\
		echo "port slacks of $(level) at $(corner) in $(BUILD)/$(level)/$(FINAL_LAYOUT): $(CHECKS_DIR)/port_slacks/$(level)_$(corner).log"; \
		($(call port_slacks,$(level),$(corner),$(PORT_SLACKS_GROUPS),$(CHECKS_DIR)/port_slacks/$(level)_$(corner).log)) \
		|| failed=1;)) \
	exit $$failed
.PHONY: port-slacks

# The check must fail on groups, at SS in the routed cluster and the routed top, with a line it cannot read,
# a port that does not exist and a group of the scan enable alone, which the func mode holds at 0.
PORT_SLACKS_BAD := tests/cases/port_slacks_bad
check-port-slacks-bad:
	@mkdir -p $(CHECKS_DIR)/port_slacks
	@$(foreach level,$(LEVELS),if ($(call port_slacks,$(level),SS,$(PORT_SLACKS_BAD)/groups.sdc,$(CHECKS_DIR)/port_slacks/bad_$(level).log)) \
		> /dev/null; then echo "the port slack check passed bad groups in $(level)"; exit 1; fi;)
	@grep -h '^FAIL' $(foreach level,$(LEVELS),$(CHECKS_DIR)/port_slacks/bad_$(level).log) \
		| diff $(PORT_SLACKS_BAD)/expected.txt - \
		&& echo "the port slack check fails the unread line, the missing port and the group without a timed path as expected"
.PHONY: check-port-slacks-bad

# The tile's own ports by its interface groups (constraints/jinghu_dsp.func.sdc), each with the edges its pins
# stand on: the sample streams west and east in the row product, north and south in the column derivative,
# the register port west in both. The check must fail on groups with a line it cannot read, a port that the
# tile lacks and a group of the scan enable alone.
PORT_SLACKS_TILE_GROUPS ?= constraints/jinghu_dsp.func.sdc
port-slacks-tile:
	@mkdir -p $(CHECKS_DIR)/port_slacks
	@failed=0; \
	$(foreach corner,$(PORT_SLACKS_CORNERS),\
		echo "port slacks of the tile's ports at $(corner) in $(BUILD)/jinghu_dsp/$(FINAL_LAYOUT): $(CHECKS_DIR)/port_slacks/tile_$(corner).log"; \
		($(call port_slacks,jinghu_dsp,$(corner),$(PORT_SLACKS_TILE_GROUPS),$(CHECKS_DIR)/port_slacks/tile_$(corner).log,ports)) \
		|| failed=1;) \
	exit $$failed
.PHONY: port-slacks-tile

check-port-slacks-tile-bad:
	@mkdir -p $(CHECKS_DIR)/port_slacks
	@if ($(call port_slacks,jinghu_dsp,SS,tests/cases/port_slacks_tile_bad/groups.sdc,$(CHECKS_DIR)/port_slacks/bad_tile.log,ports)) \
		> /dev/null; then echo "the port slack check passed bad groups of the tile's ports"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/port_slacks/bad_tile.log | diff tests/cases/port_slacks_tile_bad/expected.txt - \
		&& echo "the port slack check fails the unread line, the missing tile port and the group without a timed path as expected"
.PHONY: check-port-slacks-tile-bad

# NETLIST READER
spare_faults = python3 scripts/spare_faults.py --level $(1) --netlist $(2) --lef $(CELL_LEF) $(3) --changes $(4)

# The netlist reader that scan_chains.py, spare_faults.py and eco_nets.py share (scripts/netlist.py) must refuse
# a statement that it does not read: each of the three must stop on the assign of an AND in netlist_reader_bad.
READER_CASE := tests/cases/netlist_reader_bad
READER_BAD := $(CHECKS_DIR)/netlist_reader_bad
reader_bad = if $(2) > $(READER_BAD)/$(1).log 2>&1; then echo "$(1) read a statement that the reader does not read"; \
	exit 1; fi; tail -n 1 $(READER_BAD)/$(1).log | sed 's/^/$(1): /' >> $(READER_BAD)/messages.txt
check-netlist-reader-bad:
	@rm -rf $(READER_BAD) && mkdir -p $(READER_BAD)
	@$(call reader_bad,scan_chains.py,python3 scripts/scan_chains.py reader_case $(READER_BAD)/chains.svh $(READER_CASE)/cluster.v)
	@$(call reader_bad,spare_faults.py,$(call spare_faults,reader_case,$(READER_CASE)/cluster.v,,))
	@$(call reader_bad,eco_nets.py,python3 scripts/eco_nets.py --netlist $(READER_CASE)/cluster.v --top reader_case \
		--lib-dir $(PLATFORM_DIR)/lib/NLDM --targets $(READER_CASE)/targets.v --work $(READER_BAD)/eco_nets)
	@diff $(READER_CASE)/expected.txt $(READER_BAD)/messages.txt \
		&& echo "the netlist reader refuses the statement that it does not read in all three scripts as expected"
checks: check-netlist-reader-bad
.PHONY: check-netlist-reader-bad

# ALL CHECKS
# Each product adds the bad cases of its own targets (CHECKS_BAD_<variant>, CHECKS_BAD_row for the row product).
CHECKS_BAD_row := check-reset-x-clip-bad
CHECKS_BAD_col := check-floorplan-col-bad check-spares-col-bad
CHECKS_BAD_par := check-reset-x-perr-bad
checks: $(foreach level,$(LEVELS),check-scan-shift-$(level) check-reset-x-$(level) check-vt-share-$(level) \
	check-utilization-$(level)) check-scan-shift-bad check-reset-x-bad check-vt-share-bad check-utilization-bad \
	check-bank-latency check-bank-latency-bad check-flat-timing check-flat-timing-bad check-congestion-parse-bad \
	$(CHECKS_BAD_$(or $(VARIANT),row))
.PHONY: checks
