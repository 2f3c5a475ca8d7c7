# Ironbridge-DBF build; every result rebuilds from the committed files.

BUILD ?= build
THREADS ?= 8

.PHONY: all
all: tile-place top-place

include tools/tools.mk
include flow/tile.mk
include flow/top.mk
include tb/sim.mk
