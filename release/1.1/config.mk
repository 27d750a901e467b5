# Release 1.1 is release 1.0's flow on the RTL of release/1.1/design.json.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join("$(TBS_ROOT)/" + f for f in json.load(open("$(TBS_ROOT)/release/1.1/design.json"))["files"]))')
