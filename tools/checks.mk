# OWN CHECKS
# The project's own checks run the simulator on two threads with a time limit, so that a hung run fails.
POPPY ?= poppy
CHECK_THREADS := 2
CHECK_TIMEOUT ?= 1200

# $(call simulate_netlist,TOP,INCLUDE_DIR,DEFINES,FILES,LOG)
# Cells run from their functional models with specify blocks off, and every register starts unknown.
simulate_netlist = timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top $(1) -I $(2) \
	$(addprefix +define+,$(3)) $(4) > $(5) 2>&1

# $(call simulate_rtl,TOP,INCLUDE_DIR,DEFINES,FILES,LOG)
# Four states, every variable unknown at the start.
simulate_rtl = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --top $(1) -I $(2) \
	$(addprefix +define+,$(3)) $(4) > $(5) 2>&1

# $(call time_flat,SCRIPT,LOG) runs a timing script in the router's timer, which reads the flat design of both
# levels far faster than sta.
time_flat = timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit $(1) > $(2) 2>&1
