# ZDEC build, checks and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8

# The flow fragment defines the stage macros and folders that the others use.
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

.PHONY: all ci

all: handoff

# Checks that every landing must pass
ci: signoff-ci signoff-ci-1.1 signoff-ci-1.3 flow-ci early-ci reset-xcheck reset-xcheck-1.1 reset-xcheck-1.3 eco-verdict-test
