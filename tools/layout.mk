PNR ?= laypnr
PNR_VERSION = laypnr 0.25.0

# LAYOUT STAGES
# $(call place_and_route,SCRIPT,LOG) runs one stage script in a fresh session, with the stage's settings
# in the environment.
place_and_route = $(PNR) -exit $(1) > $(2) 2>&1
