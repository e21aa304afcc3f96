# Shad-ILD build
#
# make test       the checks that CI runs (see .ci/run)
# make signoff    every level from a clean checkout to GDS, then sign-off
# make views      hand-off views of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
FAST_LIMIT ?= 11

help:
	@sed -n 's/^# make /make /p' Makefile

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: help
