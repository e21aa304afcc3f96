# Shad-ILD build
#
# make test       the checks that CI runs (see .ci/run)
# make signoff    every level from a clean checkout to GDS, then sign-off
# make views      hand-off views of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

help:
	@sed -n 's/^# make /make /p' Makefile

# tools/ first: its paths are used in the prerequisites of mk/
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
