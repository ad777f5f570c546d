# ABUTMENT
# Two tiles side by side at zero gap, from the hand-off's abstract and models. The router must reach the east
# tile's register port, clock and reset from the row's south boundary without a violation, and the stream
# hop between the tiles is timed on its routed wires, setup at SS and hold at FF, each in a session of its
# own (scripts/check_abutment.tcl, scripts/check_abutment_timing.tcl). ABUTMENT_VIEWS names another
# hand-off folder.
ABUTMENT_VIEWS ?= $(HANDOFF)/jinghu_dsp
ABUTMENT_OUT := $(CHECKS_DIR)/abutment
ABUTMENT_THREADS := 4
ABUTMENT_TIMEOUT := 1800
ABUTMENT_MARGIN := 4
# The corridor's width and height, from the floorplan's settings.
ABUTMENT_CORRIDOR := $(shell awk '$$1 == "set" && $$2 == "corridor_width" {w = $$3} $$1 == "set" && $$2 == "corridor_height" {h = $$3} END {print w, h}' flow/jinghu_dsp/settings.tcl)
ABUTMENT_CHECKS := SS:setup FF:hold
abutment_views = $(1)/jinghu_dsp.lef $(1)/jinghu_dsp_SS.lib $(1)/jinghu_dsp_FF.lib
abutment_env = PLATFORM_DIR=$(PLATFORM_DIR) ABUTMENT_OUT=$(1) ABUTMENT_THREADS=$(ABUTMENT_THREADS)

# $(call check_abutment,LEF,VIEWS,OUT) routes the row, then times the hop at each corner, even after a
# failed route, so that the log shows every reason.
check_abutment = rm -rf $(3) && mkdir -p $(3) && failed=0; \
	echo "abutment route of two tiles from $(1): $(3)/route.log"; \
	$(call abutment_env,$(3)) ABUTMENT_LEF=$(1) ABUTMENT_MARGIN=$(ABUTMENT_MARGIN) ABUTMENT_CORRIDOR='$(ABUTMENT_CORRIDOR)' \
		timeout $(ABUTMENT_TIMEOUT) $(call place_and_route,scripts/check_abutment.tcl,$(3)/route.log) || failed=1; \
	grep -E '^(row|corridor|register port|detailed route|DRC check|nets|FAIL|ABUTMENT)|ERROR|No access point' $(3)/route.log \
		|| tail -n 20 $(3)/route.log; \
	for check in $(ABUTMENT_CHECKS); do corner=$$(echo $$check | cut -d: -f1); kind=$$(echo $$check | cut -d: -f2); \
		echo "abutment $$kind at $$corner: $(3)/timing_$$corner.log"; \
		$(call abutment_env,$(3)) ABUTMENT_CORNER=$$corner ABUTMENT_CHECK=$$kind ABUTMENT_LIB=$(2)/jinghu_dsp_$$corner.lib \
			timeout $(ABUTMENT_TIMEOUT) $(call place_and_route,scripts/check_abutment_timing.tcl,$(3)/timing_$$corner.log) || failed=1; \
		grep -E '^(worst|FAIL|ABUTMENT)|ERROR' $(3)/timing_$$corner.log || tail -n 20 $(3)/timing_$$corner.log; \
	done; exit $$failed

$(ABUTMENT_OUT)/inputs.sha256: FORCE $(call abutment_views,$(ABUTMENT_VIEWS))
	@$(call write_stamp,$(call abutment_views,$(ABUTMENT_VIEWS)) scripts/check_abutment.tcl scripts/check_abutment_timing.tcl \
		scripts/abutment.mk flow/jinghu_dsp/settings.tcl,$(PNR_VERSION) $(PLATFORM_DIR) $(ABUTMENT_MARGIN) $(ABUTMENT_CORRIDOR) $(ABUTMENT_CHECKS))

$(ABUTMENT_OUT)/passed: $(ABUTMENT_OUT)/inputs.sha256
	@rm -f $@
	@$(call check_abutment,$(ABUTMENT_VIEWS)/jinghu_dsp.lef,$(ABUTMENT_VIEWS),$(ABUTMENT_OUT)/row)
	@cp $< $@

check-abutment: $(ABUTMENT_OUT)/passed

# The check must fail on an abstract whose reg_addr[5] pin is moved up the west edge to y = 60 um, behind
# the west neighbour's blocked east strip, where the router cannot reach it.
ABUTMENT_BAD := $(ABUTMENT_OUT)/bad
check-abutment-bad: $(call abutment_views,$(ABUTMENT_VIEWS))
	@rm -rf $(ABUTMENT_BAD) && mkdir -p $(ABUTMENT_BAD)
	@sed -f tests/cases/abutment_bad/move_pin.sed $(ABUTMENT_VIEWS)/jinghu_dsp.lef > $(ABUTMENT_BAD)/jinghu_dsp.lef
	@if cmp -s $(ABUTMENT_VIEWS)/jinghu_dsp.lef $(ABUTMENT_BAD)/jinghu_dsp.lef; \
		then echo "the abstract has no reg_addr[5] pin to move"; exit 1; fi
	@if ($(call check_abutment,$(ABUTMENT_BAD)/jinghu_dsp.lef,$(ABUTMENT_VIEWS),$(ABUTMENT_BAD)/row)) > /dev/null; \
		then echo "the abutment check passed a register pin behind the neighbour's strip"; exit 1; fi
	@grep -hoE '^FAIL [^(]*' $(ABUTMENT_BAD)/row/route.log | sed -E 's/ +$$//; s/overflows [0-9]+ edges/overflows/' \
		| diff tests/cases/abutment_bad/expected.txt - \
		&& echo "the abutment check fails the register pin behind the neighbour's strip as expected"
.PHONY: check-abutment check-abutment-bad
