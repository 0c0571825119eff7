# Synthesis, place-and-route and picture commands of the flow

SYNTHESIS = gatesyn
LAYOUT = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# four-state simulator of the unit benches (their runners read this line)
SIMULATOR = poppy sim

# synthesis to the slow corner: $(call synthesize,OUT_DIR,SDC,TOP,FILES)
synthesize = THREADS=8 $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4)

# one layout stage: $(call layout,SCRIPT,LOG)
layout = BUILD=$(BUILD) $(LAYOUT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# a picture of a DEF: $(call picture,DEF,PNG,LOG)
picture = DEF=$(1) IMAGE=$(2) $(PICTURE) flow/image.tcl > $(3) 2>&1

# four-state simulator, and its options for layout netlists
SIMULATOR = poppy sim
NETLIST_SIMULATOR = $(SIMULATOR) -nospecify --threads 3 --build-threads 3

# simulation models of the cells from Liberty: $(call cell_models,LIBERTY,OUT)
cell_models = $(SYNTHESIS) models --lib $(1) -o $(2)

# equivalence: the RTL's reference and the checker, run in the folder of its job
# $(call reference,TOP,LIBERTY_FILES,REMOVED_PORTS,OUT,FILES)
reference = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) $(5)
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yaml
EQUIVALENCE_LAYOUT_JOB = tools/eqcheck_layout.yaml
EQUIVALENCE_REVISION_B_JOB = tools/eqcheck_revision_b.yaml
