# Command lines of the tools that the sign-off checks of flow/signoff.mk run

CHECKS_THREADS ?= 2

# place and route, here only reading layouts and timing them
CHECKS_PNR_RUN = laypnr -exit -no_init -no_splash -threads $(CHECKS_THREADS)

# four-state simulation of netlists, without the cells' specify blocks
CHECKS_SIM_RUN = poppy sim -nospecify --threads $(CHECKS_THREADS) --seed 1
