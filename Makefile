# ----------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the block
# ----------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
SIGNOFF_CFG := signoff/navelwort_trc.toml

.PHONY: all test signoff lock
all: test

test: ci

include $(sort $(wildcard mk/*.mk))

lock:
	signoff lock
