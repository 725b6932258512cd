# TESTBENCH CASES
CASES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3

.PHONY: cases cases-check

cases:
	cd $(CASES_ROOT)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py

cases-check:
	cd $(CASES_ROOT)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) gen_cases.py --check
	cd $(CASES_ROOT)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest
