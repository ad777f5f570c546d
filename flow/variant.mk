# VARIANTS WITH RTL OF THEIR OWN
# The parity derivative (VARIANT=par) is the only variant whose RTL is not the frozen RTL: a copy of rtl/, tb/
# and model/ in build/par/src with revision 3's patch and then the derivative's own applied, in that order
# (VARIANT_PATCHES), by the same rules that make an ECO's patched sources (patched_source_rules in
# flow/eco.mk). Its design descriptions, build/par/designs/<level>.json, are the levels' own with every patched
# file taken from the copy, the files that the patches add where the levels use them, and the macros of the
# patched RTL (scripts/variant_design.py). Each level's synthesis and equivalence check read the files that its
# description lists, so they follow the copy's content.
VARIANT_PATCHES_par := eco/clip_flag/design.patch variants/par/design.patch
VARIANT_PATCHES := $(VARIANT_PATCHES_$(VARIANT))

# SRAMS
# The kit's SRAMs that each level instantiates, where a variant's differ from the row product's: in the parity
# derivative every 256x32 memory is a 256x34 one, whose two extra bits hold the parity of each 16-bit half, and
# the instruction memory has a 512x8 memory beside it for the parity of its slices (doc/spec.rst, "Parity
# derivative"). They take the place of the row product's SRAMs in synthesis here, and in the layout's views in
# flow/layout.mk.
VARIANT_SRAMS_par_dsp_cluster := fakeram7_256x34
VARIANT_SRAMS_par_jinghu_dsp := fakeram7_256x34 fakeram_256x128 fakeram_512x8
VARIANT_SRAMS_dsp_cluster := $(VARIANT_SRAMS_$(VARIANT)_dsp_cluster)
VARIANT_SRAMS_jinghu_dsp := $(VARIANT_SRAMS_$(VARIANT)_jinghu_dsp)

ifneq ($(VARIANT_PATCHES),)
VARIANT_SRC := $(BUILD)/src
VARIANT_DESIGNS := $(foreach level,$(LEVELS),$(BUILD)/designs/$(level).json)

# Synthesis reads the slow views of every SRAM of the variant, the kit's cells' first.
VARIANT_SRAMS := $(sort $(VARIANT_SRAMS_dsp_cluster) $(VARIANT_SRAMS_jinghu_dsp))
MACRO_LIBS := $(foreach sram,$(VARIANT_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS := $(filter-out $(ASAP7_LEF_DIR)/fakeram%,$(SYNTH_LEFS)) $(foreach sram,$(VARIANT_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef)
endif

# CONSTRAINTS AND SIGN-OFF INCLUDES
# $(call level_sdc,LEVEL,MODE): the constraints of a level in a mode. A variant with SRAMs of its own reads its
# own, constraints/<variant>/<level>.<mode>.sdc, which scripts/variant_sdc.py writes from the row product's with
# the variant's SRAMs in the derate on typical-only views, and the variant's own constraints of the level, where
# it has any, at their end in every mode (constraints/<variant>/own/<level>.sdc). Its sign-off configurations include the row product's
# modes and common settings as scripts/variant_signoff.py writes them: signoff/<level>.<variant>.900mhz.toml
# with the variant's constraints, and signoff/<level>.<variant>.common.toml with the variant's SRAMs and their
# models from the copy in place of the row product's (at both levels all of them, since the cluster is tested
# where it stands). All are committed with their scripts; make VARIANT=par variant-files writes them again,
# and changes a file only where its source or script changed.
VARIANT_SDC_DIR := $(if $(VARIANT_SRAMS_dsp_cluster),constraints/$(VARIANT))
level_sdc = $(if $(VARIANT_SDC_DIR),$(VARIANT_SDC_DIR)/$(1).$(2).sdc,constraints/$(1).$(2).sdc)
VARIANT_SDCS := $(if $(VARIANT_SDC_DIR),$(foreach level,$(LEVELS),$(foreach mode,func shift,$(VARIANT_SDC_DIR)/$(level).$(mode).sdc)))
VARIANT_SIGNOFF_FILES := $(if $(VARIANT_SDC_DIR),$(foreach level,$(LEVELS),\
	signoff/$(level).$(VARIANT).900mhz.toml signoff/$(level).$(VARIANT).common.toml))

# $(call replace_if_changed,FILE) moves FILE.next to FILE where the two differ.
replace_if_changed = if cmp -s $(1).next $(1); then rm -f $(1).next; else mv -f $(1).next $(1); echo "$(1) written again"; fi

ifneq ($(VARIANT_SDC_DIR),)
$(VARIANT_SDC_DIR)/%.sdc: constraints/%.sdc scripts/variant_sdc.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/variant_sdc.py --source $< --srams '$(VARIANT_SRAMS_$(firstword $(subst ., ,$*)))' \
		--variant $(VARIANT) --out $@.next $(addprefix --append ,$(wildcard $(VARIANT_SDC_DIR)/own/$(firstword $(subst ., ,$*)).sdc)) \
		> /dev/null
	@$(call replace_if_changed,$@)

signoff/%.$(VARIANT).900mhz.toml: signoff/%.900mhz.toml scripts/variant_signoff.py FORCE
	@python3 scripts/variant_signoff.py --source $< --variant $(VARIANT) --sdc-dir $(VARIANT_SDC_DIR) --out $@.next
	@$(call replace_if_changed,$@)

signoff/%.$(VARIANT).common.toml: signoff/%.common.toml scripts/variant_signoff.py FORCE
	@python3 scripts/variant_signoff.py --source $< --variant $(VARIANT) --out $@.next \
		$(foreach sram,$(VARIANT_SRAMS),--macro $(sram)=$(VARIANT_SRC)/tb/models/$(sram).sv)
	@$(call replace_if_changed,$@)
endif
variant-files: $(VARIANT_SDCS) $(VARIANT_SIGNOFF_FILES)
.PHONY: variant-files
