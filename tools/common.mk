# Tool commands for every stage; the stage scripts outside tools/ use only these variables.
# synthesis and equivalence: tools/synth.mk, tools/eq.mk; place and route: tools/pnr.mk; simulation: tools/sim.mk

PNR = laypnr -no_splash -threads $(THREADS) -exit
TIMER = openroad -no_splash -exit

-include tools/synth.mk
-include tools/eq.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/eco_eq.mk
