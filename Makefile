# Warwickite-FWE block build
SHELL := /bin/bash
.DEFAULT_GOAL := help
# GRADE=1ghz builds the 1 GHz speed grade: its own constraints, flow settings, sign-off configurations and build
# folder, from the same RTL.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD ?= build$(if $(GRADE),/$(GRADE))
THREADS ?= 8

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(HELP_TARGETS))"
