# Simulator commands

SIM_THREADS ?= 2
SIM_CACHE ?= build/sim/cache
SIM_RUN = poppy sim --threads $(SIM_THREADS) --cache $(SIM_CACHE)
SIM_ELAB = poppy sim --lint-only
