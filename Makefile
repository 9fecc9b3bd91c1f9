.DEFAULT_GOAL := all
SHELL := /bin/bash

include flow/common/grade.mk
include flow/common/platform.mk
include tools/tools.mk
include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/common/checks.mk
-include flow/common/handoff.mk
-include eco/eco.mk
-include scripts/correlation.mk

.PHONY: all ci

all: tile $(TOP_TARGETS)

ci: tile-ci $(TOP_CI_TARGETS)
