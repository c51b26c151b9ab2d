# Tool bindings of the flow: synthesis gatesyn, place and route laypnr,
# simulation poppy, equivalence eqcheck. See tools/README.rst.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis script and its run
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# The router runs the flow's OpenROAD Tcl and ends with the script.
PNR_RUN = $(PNR) -exit

# The constraints hold scan_en and test_mode by case analysis, and laypnr's
# repair leaves such ports unbuffered unless told, which would leave the scan
# enable without its buffer tree.
export REPAIR_DESIGN_ARGS := -case_ports

# equivalence: reference from the RTL, job file and proof
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_JOB_TEMPLATE := tools/eqcheck_job.yaml.in
EQUIV_RUN = sh $(EQUIV_SCRIPT)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIM) --version

# Programs that the flow needs on PATH; none of them comes from a package.
TOOL_PROGRAMS := $(SYNTH) $(PNR) $(EQUIV) $(SIM) signoff openroad

# Four-state simulation of the scan shift and reset checks
SIM_RUN = sh tools/simulate.sh

# The router's tree builder copies clock gates unless told, which would break
# the one gate per region of the trunk plan, and spends skew on timing unless
# a bound is given.
export CLOCK_TREE_ARGS := -no_gate_clones -max_skew 40
