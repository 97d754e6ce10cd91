# osu_xc build: models, bench, flow, sign-off and hand-off views
SHELL := /bin/bash
THREADS ?= 8
export THREADS

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "targets: model bench"

include mk/model.mk

# BENCH
.PHONY: bench
bench:
	signoff run signoff/osu_xc.toml --only design,bench --out build/signoff/bench
