# equivalence proofs of the surviving mutants
# each proof compares a unit's RTL with a netlist of a copy that carries one
# patch, both from the reset. only the checker's verdict of equivalent passes,
# and the refutations pass on a proven difference alone.

SURVIVOR_DIR := formal/survivors
SURVIVOR_BUILD := $(BUILD)/survivors
SURVIVOR_REAL := $(shell realpath -m $(SURVIVOR_BUILD))
SURVIVOR_BUDGET ?= 1200
SURVIVOR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# the shortest reset that the node delivers to a tile and takes at its pin
SURVIVOR_RESET_CYCLES := 24

SURVIVOR_LIBS = $(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(wildcard $(SURVIVOR_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)))

# sources
SURVIVOR_TILE_RTL := rtl/common/qrd_clock_gate.sv rtl/tile/qrd_tile_pkg.sv \
  $(filter-out rtl/tile/qrd_tile_pkg.sv,$(sort $(wildcard rtl/tile/*.sv)))
SURVIVOR_ROTATION_RTL := $(SURVIVOR_TILE_RTL) $(SURVIVOR_DIR)/qrd_rotation_view.sv
SURVIVOR_CONTROL_RTL := rtl/common/qrd_clock_gate.sv rtl/tile/qrd_tile_pkg.sv rtl/tile/qrd_tile_directions.sv \
  rtl/tile/qrd_tile_regfile.sv rtl/tile/qrd_tile_sequencer.sv $(SURVIVOR_DIR)/qrd_tile_control_view.sv
SURVIVOR_ENV_RTL := rtl/tile/qrd_tile_pkg.sv rtl/tile/qrd_tile_sequencer.sv $(SURVIVOR_DIR)/qrd_sequencer_env.sv
SURVIVOR_DISPATCH_RTL := rtl/node/qrd_node_dispatch.sv $(SURVIVOR_DIR)/qrd_dispatch_view.sv
SURVIVOR_LONG_RESET_RTL := rtl/tile/qrd_tile_pkg.sv rtl/tile/qrd_tile_sequencer.sv $(SURVIVOR_DIR)/qrd_sequencer_long_reset.sv

# proof: patch, top, sources, reset input and scan enable (none where the top
# has no such input)
survivor_rotation_tag_reset_unit := tile_rotation_tag_reset qrd_rotation_unit SURVIVOR_TILE_RTL rst_n scan_en
survivor_rotation_tag_reset_view := tile_rotation_tag_reset qrd_rotation_view SURVIVOR_ROTATION_RTL rst_n scan_en
survivor_rotation_tag_reset_tile := tile_rotation_tag_reset qrd_tile SURVIVOR_TILE_RTL rst_n scan_en
survivor_regfile_h41_write_unit := tile_regfile_h41_write qrd_tile_regfile SURVIVOR_TILE_RTL none scan_en
survivor_regfile_h41_write_control := tile_regfile_h41_write qrd_tile_control_view SURVIVOR_CONTROL_RTL rst_n scan_en
survivor_older74_reset_unit := tile_sequencer_older74_reset qrd_tile_sequencer SURVIVOR_TILE_RTL rst_n none
survivor_row4_column1_unit := tile_sequencer_row4_column1 qrd_tile_sequencer SURVIVOR_TILE_RTL rst_n none
survivor_row4_column1_loads := tile_sequencer_row4_column1 qrd_sequencer_env SURVIVOR_ENV_RTL rst_n none
survivor_row2_row3_unit := node_sequencer_row2_row3 qrd_tile_sequencer SURVIVOR_TILE_RTL rst_n none
survivor_row2_row3_loads := node_sequencer_row2_row3 qrd_sequencer_env SURVIVOR_ENV_RTL rst_n none
survivor_older65_unit := node_sequencer_older65 qrd_tile_sequencer SURVIVOR_TILE_RTL rst_n none
survivor_older65_loads := node_sequencer_older65 qrd_sequencer_env SURVIVOR_ENV_RTL rst_n none
survivor_r_ready57_unit := node_sequencer_r_ready57 qrd_tile_sequencer SURVIVOR_TILE_RTL rst_n none
survivor_r_ready57_loads := node_sequencer_r_ready57 qrd_sequencer_env SURVIVOR_ENV_RTL rst_n none
survivor_sram12_repeat_read := node_dispatch_repeat_read qrd_dispatch_view SURVIVOR_DISPATCH_RTL reset_n none
survivor_vec_done_reset_long := node16_sequencer_vec_done_reset qrd_sequencer_long_reset SURVIVOR_LONG_RESET_RTL rst_n none
survivor_rot_stage3_reset_unit := node16_sequencer_rot_stage3_reset qrd_tile_sequencer SURVIVOR_TILE_RTL rst_n none
survivor_rot_stage3_reset_long := node16_sequencer_rot_stage3_reset qrd_sequencer_long_reset SURVIVOR_LONG_RESET_RTL rst_n none
survivor_r_ready53_loads := node16_sequencer_r_ready53 qrd_sequencer_env SURVIVOR_ENV_RTL rst_n none
survivor_diag_tap_reset_long := node16_sequencer_diag_tap_reset qrd_sequencer_long_reset SURVIVOR_LONG_RESET_RTL rst_n none

SURVIVOR_PROOFS := rotation_tag_reset_unit rotation_tag_reset_view rotation_tag_reset_tile \
  regfile_h41_write_unit regfile_h41_write_control older74_reset_unit row4_column1_unit row4_column1_loads \
  row2_row3_unit row2_row3_loads older65_unit older65_loads r_ready57_unit r_ready57_loads sram12_repeat_read \
  vec_done_reset_long rot_stage3_reset_unit rot_stage3_reset_long r_ready53_loads diag_tap_reset_long

# the proofs that stand, and refutations that show each kind of job and wrapper
# can fail: mutants at the ports of their unit alone, and the diagonal tap of
# the vectoring pipeline held in reset, which a reset of 24 cycles does not hide
SURVIVOR_PROVED := older74_reset_unit rotation_tag_reset_view sram12_repeat_read vec_done_reset_long \
  rot_stage3_reset_pairs
SURVIVOR_REFUTED := rotation_tag_reset_unit regfile_h41_write_unit rot_stage3_reset_unit diag_tap_reset_long \
  rot_stage3_reset_unit_pairs diag_tap_reset_long_pairs

survivor_field = $(word $(2),$(survivor_$(1)))
survivor_sources = $($(call survivor_field,$(1),3))
survivor_scan = $(if $(filter none,$(call survivor_field,$(1),5)),,--constant $(call survivor_field,$(1),5)=0)
survivor_reset = $(if $(filter none,$(call survivor_field,$(1),4)),, \
  --mode reset --reset $(call survivor_field,$(1),4)=0 --reset-cycles $(SURVIVOR_RESET_CYCLES))

# a patched copy of the sources, its netlist with the stages that guide the
# checker, and the job against the sources as they stand
define survivor_proof
	@rm -rf $(SURVIVOR_REAL)/$(1)
	@mkdir -p $(SURVIVOR_REAL)/$(1)/copy $(SURVIVOR_REAL)/$(1)/synth $(SURVIVOR_REAL)/$(1)/netlist
	@cp --parents $(call survivor_sources,$(1)) $(SURVIVOR_REAL)/$(1)/copy/
	@patch -s -p1 -d $(SURVIVOR_REAL)/$(1)/copy < $(SURVIVOR_DIR)/$(call survivor_field,$(1),1).patch
	@SYNTH_TOP=$(call survivor_field,$(1),2) SYNTH_SDC=$(SURVIVOR_DIR)/unit.sdc \
	  SYNTH_SOURCES="$(addprefix $(SURVIVOR_REAL)/$(1)/copy/,$(call survivor_sources,$(1)))" \
	  SYNTH_NETLIST=$(SURVIVOR_REAL)/$(1)/netlist/mutant.v SYNTH_STAGES=$(SURVIVOR_REAL)/$(1)/synth/stages \
	  $(SYNTH) > $(SURVIVOR_REAL)/$(1)/synth/synth.log 2>&1 || { tail -5 $(SURVIVOR_REAL)/$(1)/synth/synth.log; exit 1; }
	@$(EQUIV_JOB) --work $(SURVIVOR_REAL)/$(1) --top $(call survivor_field,$(1),2) --netlist netlist/mutant.v \
	  --stages synth/stages $(addprefix --lib ,$(SURVIVOR_LIBS)) --clock clk $(call survivor_scan,$(1)) \
	  $(call survivor_reset,$(1)) --trace --budget $(SURVIVOR_BUDGET) $(call survivor_sources,$(1)) \
	  > $(SURVIVOR_REAL)/$(1)/job.out || { cat $(SURVIVOR_REAL)/$(1)/job.out; exit 1; }
	@start=$$(date +%s); (cd $(SURVIVOR_REAL)/$(1) && $(EQUIV) job.yaml > equiv.out 2>&1); status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  $(EQUIV_VERDICT) --work $(SURVIVOR_REAL)/$(1) --job job.yaml --status $$status $(2)
endef

# paired proofs, for a mutant whose registers part from the design's in a way
# that no output shows: patch, top, sources and the file of registers left
# unpaired. the mutant's other registers and named nets are paired with the
# design's by name and a property-directed search proves every pair equal
# from a start of zeros, so a difference at the ports refutes the proof.
SURVIVOR_SEQUENCER_RTL := rtl/tile/qrd_tile_pkg.sv rtl/tile/qrd_tile_sequencer.sv

paired_rot_stage3_reset_pairs := node16_sequencer_rot_stage3_reset qrd_sequencer_long_reset \
  SURVIVOR_LONG_RESET_RTL rot_pipe_valid_3
paired_rot_stage3_reset_unit_pairs := node16_sequencer_rot_stage3_reset qrd_tile_sequencer \
  SURVIVOR_SEQUENCER_RTL rot_pipe_valid_3
paired_diag_tap_reset_long_pairs := node16_sequencer_diag_tap_reset qrd_sequencer_long_reset \
  SURVIVOR_LONG_RESET_RTL vec_pipe_valid_10
paired_r_ready53_pairs := node16_sequencer_r_ready53 qrd_sequencer_env SURVIVOR_ENV_RTL r_ready_5

SURVIVOR_PAIRED := rot_stage3_reset_pairs rot_stage3_reset_unit_pairs diag_tap_reset_long_pairs r_ready53_pairs

paired_field = $(word $(2),$(paired_$(1)))
paired_sources = $($(call paired_field,$(1),3))

define survivor_paired
	@rm -rf $(SURVIVOR_REAL)/$(1)
	@mkdir -p $(SURVIVOR_REAL)/$(1)/copy
	@cp --parents $(call paired_sources,$(1)) $(SURVIVOR_REAL)/$(1)/copy/
	@patch -s -p1 -d $(SURVIVOR_REAL)/$(1)/copy < $(SURVIVOR_DIR)/$(call paired_field,$(1),1).patch
	@$(SURVIVOR_DIR)/paired_proof.sh $(call paired_field,$(1),2) "$(call paired_sources,$(1))" \
	  "$(addprefix $(SURVIVOR_REAL)/$(1)/copy/,$(call paired_sources,$(1)))" \
	  $(SURVIVOR_DIR)/$(call paired_field,$(1),4).unpaired $(SURVIVOR_REAL)/$(1) $(SURVIVOR_BUDGET) $(2)
endef

.PHONY: prove-survivors prove-survivors-negative survivor-pick-search \
  $(addprefix survivor-,$(SURVIVOR_PROOFS) $(SURVIVOR_PAIRED)) $(addprefix survivor-refute-,$(SURVIVOR_REFUTED))

$(addprefix survivor-,$(SURVIVOR_PROOFS)): survivor-%:
	$(call survivor_proof,$*)

$(addprefix survivor-refute-,$(filter $(SURVIVOR_PROOFS),$(SURVIVOR_REFUTED))): survivor-refute-%:
	$(call survivor_proof,$*,--expect different)

$(addprefix survivor-,$(SURVIVOR_PAIRED)): survivor-%:
	$(call survivor_paired,$*,proved)

$(addprefix survivor-refute-,$(filter $(SURVIVOR_PAIRED),$(SURVIVOR_REFUTED))): survivor-refute-%:
	$(call survivor_paired,$*,refuted)

# one proof after another, each on THREADS threads; a failed or undecided
# proof fails the target once all have run
prove-survivors:
	@failed=0; for proof in $(SURVIVOR_PROVED); do \
	  $(MAKE) --no-print-directory survivor-$$proof || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "prove-survivors: $$failed of $(words $(SURVIVOR_PROVED)) proofs FAILED"; exit 1; fi; \
	echo "prove-survivors: $(words $(SURVIVOR_PROVED)) proofs passed"

prove-survivors-negative:
	@failed=0; for proof in $(SURVIVOR_REFUTED); do \
	  $(MAKE) --no-print-directory survivor-refute-$$proof || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "prove-survivors-negative: $$failed mutants were not refuted"; exit 1; fi; \
	echo "prove-survivors-negative: $(words $(SURVIVOR_REFUTED)) mutants refuted as expected"

# the pick model with chosen beats held back; rows ranked by number must be
# caught as in the random search
SURVIVOR_PICK_VARIANTS := row4-column1 row2-row3 row6-row5

survivor-pick-search:
	@mkdir -p $(SURVIVOR_BUILD)
	@failed=0; for variant in none $(SURVIVOR_PICK_VARIANTS); do \
	  $(PYTHON) tb/pick_model.py --search holds --variant $$variant --jobs $(THREADS) \
	    > $(SURVIVOR_BUILD)/pick_holds_$$variant.log 2>&1 || failed=1; \
	  tail -1 $(SURVIVOR_BUILD)/pick_holds_$$variant.log; \
	done; \
	if $(PYTHON) tb/pick_model.py --search holds --variant fixed-order --jobs $(THREADS) \
	    > $(SURVIVOR_BUILD)/pick_holds_fixed-order.log 2>&1; then \
	  echo "survivor-pick-search: rows ranked by number were not caught"; failed=1; \
	fi; \
	test $$failed -eq 0
