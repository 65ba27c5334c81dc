# EQUIVALENCE
# eqcheck proves the placed partition, scan chains stitched, equal to its RTL.
# It refuses a path through a symbolic link and inputs in its working folder,
# so each check runs in the real folder and reads its inputs from in/ below.
EQUIV_REF      = $(PART)/equiv_ref
EQUIV_DIR      = $(PART)/equiv
EQUIV_SELFTEST = $(PART)/equiv_selftest
EQUIV_LIBS     = $(call cell_libs,SS) $(SRAM_LIBS)
EQUIV_BUDGET   = 1800

.PHONY: equiv-part equiv-part-selftest

# The reference leaves out scan_out, which the RTL ties off and the layout
# stitches. It holds an x (see ref.findings), so the job takes
# golden_x: dont_care, as gatesyn's help asks for such a reference.
$(EQUIV_REF)/ref.v: $(RTL_FILES) $(KIT_DIR)/.copied tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top mxe_part $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(SRAMS)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/ref.log

# Inputs of one check in $(1)/in, with options $(2) for the netlist copy,
# the reference's folder $(3) and the netlist $(4)
define equiv_inputs
rm -rf $(1)
mkdir -p $(1)/in
cp $(3)/ref.v $(3)/ref.v.boxes $(1)/in/
cp -r $(PART)/synth/stages $(1)/in/stages
python3 scripts/netlist_copy.py --remove-output scan_out $(2) $(4) $(1)/in/mxe_part.v
sed -e "s|@LIBERTY@|$$(realpath $(EQUIV_LIBS) | sed "s/.*/'&'/" | paste -sd, -)|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
  -e 's|@THREADS@|$(THREADS)|' tools/equiv_job.yaml.in > $(1)/in/job.yaml
endef

EQUIV_INPUTS = $(EQUIV_REF)/ref.v $(PART)/place/mxe_part.odb $(PART)/synth/mxe_part.v tools/equiv_job.yaml.in \
               scripts/netlist_copy.py

# Exit 0 is a proof. 1 is a difference and 2 no answer, and both fail.
equiv-part: $(EQUIV_INPUTS)
	$(call equiv_inputs,$(EQUIV_DIR),,$(EQUIV_REF),$(PART)/place/mxe_part.v)
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config in/job.yaml 2>&1 | tee equiv.log ; } \
	  || { echo "equivalence: mxe_part placed netlist not proved equal to its RTL (eqcheck exit $$?), see $(EQUIV_DIR)" ; exit 1 ; }
	@echo "equivalence: mxe_part placed netlist proved equal to its RTL"

# The buffer before drn_valid becomes an inverter, a difference that the
# check must find and show.
equiv-part-selftest: $(EQUIV_INPUTS)
	$(call equiv_inputs,$(EQUIV_SELFTEST),--swap-driver drn_valid=INVx2_ASAP7_75t_R,$(EQUIV_REF),$(PART)/place/mxe_part.v)
	cd $$(realpath $(EQUIV_SELFTEST)) && status=0 && { eqcheck --config in/job.yaml > equiv.log 2>&1 || status=$$? ; } \
	  && tail -5 equiv.log && test $$status -eq 1 \
	  || { echo "equivalence self-test: the altered netlist did not end in a difference (eqcheck exit $$status)" ; exit 1 ; }
	@echo "equivalence self-test: the altered netlist was found different"
