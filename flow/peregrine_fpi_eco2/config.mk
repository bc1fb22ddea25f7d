# Top-level flow settings of release 1.4: release 1.1's settings on the
# sources with ECO 1 and ECO 2 (make eco2-source), laid out anew

ECO2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ECO2_ROOT)/flow/peregrine_fpi/config.mk

ECO2_SOURCE = $(ECO2_ROOT)/build/eco2/src
export VERILOG_FILES = $(ECO2_SOURCE)/rtl/fpi_pkg.sv \
                       $(sort $(wildcard $(ECO2_SOURCE)/rtl/cells/*.sv)) \
                       $(sort $(wildcard $(ECO2_SOURCE)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(ECO2_SOURCE)/rtl/lane/*.sv))
