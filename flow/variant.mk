# PRODUCTS WITH RTL OF THEIR OWN
# The row product and the parity derivative are built from a copy of rtl/, tb/ and model/ in $(BUILD)/src with
# their patches applied in order (VARIANT_PATCHES): the row product's RTL is the frozen RTL with the clip flag
# (eco/clip_flag/design.patch, ID 0x4A480003), and the parity derivative's is that with its own patch after it.
# The 1.0 GHz grade and the column derivative read the frozen RTL as it is. Each product's design descriptions,
# $(BUILD)/designs/<level>.json, are the levels' own with every patched file taken from the copy, the files that
# the patches add where the levels use them, and the macros of the patched RTL (scripts/variant_design.py). Each
# level's synthesis and equivalence check read the files that its description lists, so they follow the copy's
# content. make sources (with the product's VARIANT) writes them.
ROW_PATCHES := eco/clip_flag/design.patch
VARIANT_PATCHES_par := $(ROW_PATCHES) variants/par/design.patch
VARIANT_PATCHES := $(if $(VARIANT),$(VARIANT_PATCHES_$(VARIANT)),$(ROW_PATCHES))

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
endif

# Synthesis reads the slow views of every SRAM of the variant, the kit's cells' first.
VARIANT_SRAMS := $(sort $(VARIANT_SRAMS_dsp_cluster) $(VARIANT_SRAMS_jinghu_dsp))
ifneq ($(VARIANT_SRAMS),)
MACRO_LIBS := $(foreach sram,$(VARIANT_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS := $(filter-out $(ASAP7_LEF_DIR)/fakeram%,$(SYNTH_LEFS)) $(foreach sram,$(VARIANT_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef)
endif

# PATCHED SOURCES
# $(call patched_source_rules,FOLDER,PATCHES,SCRIPTS,DESIGN_COMMAND,TARGET): a copy of rtl/, tb/ and model/ in
# FOLDER/src with PATCHES applied in their order, and each level's design description in FOLDER/designs, written
# by $(call DESIGN_COMMAND,LEVEL). The copy's stamp follows the patches, the sources, the levels' descriptions
# and SCRIPTS, the scripts that write the descriptions. make TARGET makes them.
apply_patches = patch -s -p1 -d $(1) < $(firstword $(2))$(foreach patch,$(wordlist 2,$(words $(2)),$(2)), && patch -s -p1 -d $(1) < $(patch))

define patched_source_rules
$(1)/src/sources.sha256: FORCE
	@$$(call write_stamp,$(2) $$(sort $$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) \
		$(foreach level,$(LEVELS),designs/$(level).json) $(3),)

$(foreach level,$(LEVELS),$(1)/designs/$(level).json) &: $(1)/src/sources.sha256
	@rm -rf $(1)/src/rtl $(1)/src/tb $(1)/src/model
	@mkdir -p $(1)/src $(1)/designs
	@cp -r rtl tb model $(1)/src/
	@$(call apply_patches,$(1)/src,$(2))
	@$(foreach level,$(LEVELS),$(call $(4),$(level)) &&) true

$(5): $(foreach level,$(LEVELS),$(1)/designs/$(level).json)
.PHONY: $(5)
endef

# A product's descriptions: each level's own after each of its patches in turn (scripts/eco_design.py), with the
# files that the patches add and the macros of the patched RTL (scripts/variant_design.py).
variant_design_command = python3 scripts/variant_design.py --design designs/$(1).json $(addprefix --patch ,$(VARIANT_PATCHES)) \
	--copy $(VARIANT_SRC) --out $(BUILD)/designs/$(1).json
ifneq ($(VARIANT_PATCHES),)
$(eval $(call patched_source_rules,$(BUILD),$(VARIANT_PATCHES),scripts/eco_design.py scripts/variant_design.py,variant_design_command,sources))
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
