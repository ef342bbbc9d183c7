# synthesis and layout tools of the flow; see README.rst here for versions and steps

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# synthesis: netlist, report folder, constraints, then the RTL in order
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# layout: one Tcl script of the flow, run to its end
LAYOUT = $(LAYPNR) -exit

# pictures: the layout tool draws none, so the open tool renders the DEF
DRAW = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# simulation: a four-state run of sources and cell models, taking -f and --top
POPPY ?= poppy
SIMULATE = $(POPPY) sim --threads 4 -nospecify

# GDS: KLayout's Python module streams the routed DEF with the cells' own layouts
PYTHON_EXE ?= /opt/eda/bin/python
STREAM = $(PYTHON_EXE) flow/merge_gds.py
