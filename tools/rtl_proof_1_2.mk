# RTL PROOF AGAINST 1.2
# Included from the top Makefile after RTL is set. The 1.3 RTL is proved equal to the 1.2 RTL, exported by git
# from its commit, register by register outside the transmit buffers' write pointers, and at every output of one
# transmit port on one clock with ticks, from a reset that flushes the port and while rst_core_n stays high.
# CLAIMS=slice makes the claim from reset on the transmit slice, CLAIMS=ticks on the slice on one clock and
# CLAIMS=reset on the whole design.
RTL_PROOF_1_2_WORK := build/rtl-proof-1.2
RTL_PROOF_1_2 := tools/rtl_proof_1_2.sh
RTL_PROOF_1_2_TOOLS := $(RTL_PROOF_1_2) tools/rtl_proof_netlist.py
RTL_PROOF_1_2_BASE := 6fa88db

# The design side is the 1.3 RTL, which this proof was made for, exported from its release commit. The tree's RTL
# has moved on to 1.4, which rtl-proof-1.3 proves against 1.3.
RTL_PROOF_1_2_DIR := build/release-$(RELEASE_COMMIT_1.3)
RTL_PROOF_1_2_RTL := $(patsubst rtl/%,$(RTL_PROOF_1_2_DIR)/rtl/%,$(BASE_RTL))

$(RTL_PROOF_1_2_RTL):
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-export RELEASE=1.3

# The write pointer of each transmit buffer, its Gray copy and write_live, which the design adds.
RTL_PROOF_1_2_BUFFERS := $(foreach port,0 1 2,g_tx_port[$(port)].u_tx_port.u_buffer)
RTL_PROOF_1_2_CUT := $(foreach buffer,$(RTL_PROOF_1_2_BUFFERS),\
  $(foreach bit,0 1 2 3,$(buffer).write_pointer[$(bit)] $(buffer).write_gray[$(bit)]) \
  $(buffer).g_write_pointer_held.write_live)
RTL_PROOF_1_2_RUN = CUT='$(strip $(RTL_PROOF_1_2_CUT))' CUT_BASE=24 CUT_DESIGN=27 HOLD_FAST=tx_clk $(RTL_PROOF_1_2)

# Each bad copy changes one line and must be told apart by the claim named with it. The first drops the read-back
# term from the enable of the table registers' gate, so a table read no longer loads table_wdata. The second inverts
# the error flag of the transmit output stage in a port reset, which then flags an error while no frame is open. The
# third keeps write_live low, so the held write pointer is never cleared after a core reset, and serves both forms
# of the slice claim. The port claim gave no answer on that copy, so its own copy shows the held pointer at
# tx_level during the hold instead.
RTL_PROOF_1_2_BAD_CLAIMS := claim reset slice ticks port
RTL_PROOF_1_2_BAD_FILE_claim := swf_regs.sv
RTL_PROOF_1_2_BAD_EDIT_claim := s/(write_start || command_finish || core_in_reset)/(write_start || core_in_reset)/
RTL_PROOF_1_2_BAD_FILE_reset := swf_tx_port.sv
RTL_PROOF_1_2_BAD_EDIT_reset := s/tx_error   <= frame_open;/tx_error   <= ~frame_open;/
RTL_PROOF_1_2_BAD_FILE_slice := swf_cross_fifo.sv
RTL_PROOF_1_2_BAD_EDIT_slice := s/write_live <= 1.b1;/write_live <= write_live;/
RTL_PROOF_1_2_BAD_FILE_ticks := $(RTL_PROOF_1_2_BAD_FILE_slice)
RTL_PROOF_1_2_BAD_EDIT_ticks := $(RTL_PROOF_1_2_BAD_EDIT_slice)
RTL_PROOF_1_2_BAD_FILE_port := swf_cross_fifo.sv
RTL_PROOF_1_2_BAD_EDIT_port := s/assign write_level    = write_hold ? 4.d0 : write_distance;/assign write_level    = write_distance;/

.PHONY: rtl-proof-1.2 rtl-proof-1.2-fails

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof-1.2: $(RTL_PROOF_1_2_TOOLS) $(RTL_PROOF_1_2_RTL)
	@mkdir -p $(RTL_PROOF_1_2_WORK)
	@$(RTL_PROOF_1_2_RUN) $(RTL_PROOF_1_2_WORK)/good $(RTL_PROOF_1_2_BASE) $(RTL_PROOF_1_2_RTL) > $(RTL_PROOF_1_2_WORK)/good.log 2>&1; \
	  status=$$?; \
	  grep -e 'registers cut' -e 'gate enables' -e 'bits held' -e ': exit ' -e '^Verdict: ' -e '^Found difference' \
	    $(RTL_PROOF_1_2_WORK)/good.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "the RTL is not proved equal to $(RTL_PROOF_1_2_BASE), see $(RTL_PROOF_1_2_WORK)/good.log"; exit 1; \
	  fi
	@echo "the RTL is proved equal to $(RTL_PROOF_1_2_BASE) register by register outside the transmit write pointers, and at one transmit port's outputs on one clock from a flushing reset with rst_core_n held high"

# A bad copy passes only if the proof exits 1 on it, so an open answer (2) fails here too.
RTL_PROOF_1_2_BAD_TARGETS := $(addprefix rtl-proof-1.2-fails-,$(RTL_PROOF_1_2_BAD_CLAIMS))

.PHONY: $(RTL_PROOF_1_2_BAD_TARGETS)

rtl-proof-1.2-fails: $(RTL_PROOF_1_2_BAD_TARGETS)

$(RTL_PROOF_1_2_BAD_TARGETS): rtl-proof-1.2-fails-%: $(RTL_PROOF_1_2_TOOLS) $(RTL_PROOF_1_2_RTL)
	@rm -rf $(RTL_PROOF_1_2_WORK)/bad-$*-rtl && mkdir -p $(RTL_PROOF_1_2_WORK)/bad-$*-rtl
	@cp $(RTL_PROOF_1_2_RTL) $(RTL_PROOF_1_2_WORK)/bad-$*-rtl/
	@sed '$(RTL_PROOF_1_2_BAD_EDIT_$*)' $(filter %/$(RTL_PROOF_1_2_BAD_FILE_$*),$(RTL_PROOF_1_2_RTL)) \
	  > $(RTL_PROOF_1_2_WORK)/bad-$*-rtl/$(RTL_PROOF_1_2_BAD_FILE_$*)
	@test "$$(diff $(filter %/$(RTL_PROOF_1_2_BAD_FILE_$*),$(RTL_PROOF_1_2_RTL)) $(RTL_PROOF_1_2_WORK)/bad-$*-rtl/$(RTL_PROOF_1_2_BAD_FILE_$*) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_1_2_BAD_FILE_$*)"; exit 1; }
	@CLAIMS=$* $(RTL_PROOF_1_2_RUN) $(RTL_PROOF_1_2_WORK)/bad-$* $(RTL_PROOF_1_2_BASE) \
	  $(addprefix $(RTL_PROOF_1_2_WORK)/bad-$*-rtl/,$(notdir $(RTL_PROOF_1_2_RTL))) > $(RTL_PROOF_1_2_WORK)/bad-$*.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e ': not run' -e '^Verdict: ' -e '^Found difference' -e '^why: ' $(RTL_PROOF_1_2_WORK)/bad-$*.log; \
	  if [ $$status -ne 1 ]; then echo "the $* claim did not tell its bad copy apart, see $(RTL_PROOF_1_2_WORK)/bad-$*.log"; exit 1; fi
	@echo "the $* claim told the bad copy of $(RTL_PROOF_1_2_BAD_FILE_$*) apart from $(RTL_PROOF_1_2_BASE)"
