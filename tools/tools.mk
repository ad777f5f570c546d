FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 8
EQCHECK_THREADS ?= 2
TOOL_VERSIONS = gatesyn 0.19.0, eqcheck 0.14.0

# SLOW CORNER VIEWS
# The first file sets the time unit, so the kit's cells come before the macros, whose views are in ns.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_LEF_DIR)/fakeram7_256x32.lef $(ASAP7_LEF_DIR)/fakeram_256x128.lef

# SYNTHESIS
# $(call synthesize,LEVEL,OUT_DIR,SDC,RTL,BLACKBOXES,BLACKBOX_VIEWS)
# A black box with a slow view is timed at its pins by the view; the view's cell takes the place of its RTL.
# gatesyn reports an SDC line that it cannot run as a warning only (SDC-002) and goes on without it, so such a
# warning on the level's SDC fails the synthesis.
synthesize = $(GATESYN) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) -threads $(SYNTH_THREADS) \
	$(addprefix -lib ,$(SLOW_LIBS) $(6)) $(addprefix -lef ,$(SYNTH_LEFS)) \
	$(addprefix -blackbox ,$(5)) $(addprefix -rtl ,$(4)) > $(2)/synth.log 2>&1 && \
	{ ! grep -F '[SDC-002] $(3):' $(2)/synth.log || { echo "synthesis FAIL: a line of $(3) did not run"; false; }; }

# EQUIVALENCE
# $(call prove_equal,LEVEL,WORK_DIR,NETLIST,HINTS,RTL,BLACKBOXES)
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
# Scan outputs carry the chain in a stitched netlist and a constant in the RTL, so both sides drop them.
prove_equal = work=$$(realpath -m $(2)) && rm -rf $$work && mkdir -p $$work/in && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(6)) --all-boxes --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(5) > $$work/ref.log 2>&1 && \
	python3 tools/eqcheck/drop_outputs.py $(3) $$work/in/netlist.v $(1) scan_out && \
	cp -rL $(4) $$work/in/stages && \
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(EQCHECK_THREADS)|" \
		tools/eqcheck/$(1).yaml.in > $$work/job.yaml && \
	(cd $$work && $(EQCHECK) --config job.yaml > equiv.out 2>&1)

# Files of the equivalence job that a level's stamp follows.
equiv_inputs = tools/eqcheck/$(1).yaml.in tools/eqcheck/drop_outputs.py

# LINT
# The kit cells that the wrappers place are read from the simulation models, which lint does not judge.
# $(call lint_rtl,LEVEL,RTL,MODELS)
lint_rtl = $(GATESYN) lint --rules chip --top $(1) $(addprefix --ours ,$(3)) $(2)
