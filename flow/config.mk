# TOOLS
THREADS := 8
YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
SIGNOFF := signoff
IVERILOG := iverilog
# A Python with the klayout module, for the layout picture.
PYTHON_EXE ?= python3

# BUILD
BUILD_DIR := build/pnce
TEST_DIR := build/flowtest
