SHELL := /bin/bash
.DEFAULT_GOAL := help

LANES ?= 3

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: lint bench cases check-cases schedule check-schedule model synth place signoff"

.PHONY: help
