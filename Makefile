# Siljan-CAE build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all cases bench tile top signoff clean

all: tile top

-include flow/tile.mk
-include flow/top.mk
