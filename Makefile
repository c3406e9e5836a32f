SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       the protocol models (outside CI)"
	@echo "make part-place  the partition through placement"
	@echo "make top-place   the top through placement"
	@echo "make signoff     every level to GDS, then sign-off and the own checks"
	@echo "make handoff     the views for chip integration, under build/handoff"
