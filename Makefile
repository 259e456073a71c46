# Connection scheduler build

SHELL := /bin/bash
CONFIG := signoff/conn_sched.toml
THREADS ?= 8

.PHONY: all lint bench mutants model ci signoff clean

all: bench

# RTL lint
lint:
	@echo "== lint: verilator on the RTL and macro models"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
		--top-module conn_sched $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') tb/macros/*.v

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
