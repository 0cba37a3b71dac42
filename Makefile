SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
PYTHON ?= python3

help:
	@echo "targets: cells synth floorplan pdn place ci-flow bench scan-sim reset-sim model signoff"

-include tools/tools.mk
include $(wildcard mk/*.mk)

.PHONY: help
