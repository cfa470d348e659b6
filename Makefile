# Warwickite-FWE block build
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(HELP_TARGETS))"
