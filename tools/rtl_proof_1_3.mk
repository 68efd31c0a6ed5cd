# RTL PROOF AGAINST 1.3
# Included from the top Makefile after RTL is set. The design RTL is proved equal to the 1.3 RTL, exported by git
# from its commit, register by register outside the changed registers, with rst_core_n held high, the transmit lost
# decision held low and the transmit drop synchronizers released.
RTL_PROOF_1_3_WORK := build/rtl-proof-1.3
RTL_PROOF_1_3 := tools/rtl_proof_1_3.sh
RTL_PROOF_1_3_TOOLS := $(RTL_PROOF_1_3) tools/rtl_proof_netlist.py
RTL_PROOF_1_3_BASE := c47e65b

# CHANGED REGISTERS
# The lost decision, the drop synchronizer of each transmit port, and the write pointer, its Gray copy and the
# synchronizer of core_down of each transmit buffer. Only the pointers are in 1.3 too.
RTL_PROOF_1_3_PORTS := $(foreach port,0 1 2,g_tx_port[$(port)].u_tx_port)
RTL_PROOF_1_3_CUT := u_reset_ctrl.tx_lost \
  $(foreach port,$(RTL_PROOF_1_3_PORTS),$(port).u_drop_sync.stage1 $(port).u_drop_sync.stage2 \
    $(foreach bit,0 1 2 3,$(port).u_buffer.write_pointer[$(bit)] $(port).u_buffer.write_gray[$(bit)]) \
    $(port).u_buffer.g_write_pointer_held.u_down_sync.stage1 $(port).u_buffer.g_write_pointer_held.u_down_sync.stage2)

# HELD INPUTS
# Cut registers are held through the inputs that stand for them. tx_lost low and rst_core_n high give tx_drop_n
# high, and both drop synchronizer stages at 1 leave drop_rst_n released whatever scan_mode does.
RTL_PROOF_1_3_HOLD := rst_core_n=1 cut_u_reset_ctrl_tx_lost=0 \
  $(foreach port,0 1 2,$(foreach stage,1 2,cut_g_tx_port_$(port)_u_tx_port_u_drop_sync_stage$(stage)=1))

# OUTPUT STAGE PAIRS
# The 1.4 output stage flops take the names of the 1.3 ones, whose outputs were the pins.
RTL_PROOF_1_3_PAIR := $(foreach name,data valid start end error,u_tx_port.$(name)_q=u_tx_port.tx_$(name))

RTL_PROOF_1_3_RUN = CUT='$(strip $(RTL_PROOF_1_3_CUT))' CUT_BASE=24 CUT_DESIGN=37 \
  PAIRED=36 ALIGNED=63 HOLD='$(strip $(RTL_PROOF_1_3_HOLD))' PAIR='$(RTL_PROOF_1_3_PAIR)' $(RTL_PROOF_1_3)

# BAD COPIES
# Each changes one line and must be told apart by the claim. The first inverts the error flag that the output stage
# sets in a port reset, in a renamed register. The second drops the transmit pins with the lost decision low, which
# the claim holds.
RTL_PROOF_1_3_BAD_COPIES := error drop
RTL_PROOF_1_3_BAD_FILE_error := swf_tx_port.sv
RTL_PROOF_1_3_BAD_EDIT_error := s/error_q    <= frame_open;/error_q    <= ~frame_open;/
RTL_PROOF_1_3_BAD_FILE_drop := swf_reset_ctrl.sv
RTL_PROOF_1_3_BAD_EDIT_drop := s/& ~tx_lost;/\& tx_lost;/

.PHONY: rtl-proof-1.3 rtl-proof-1.3-fails

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof-1.3: $(RTL_PROOF_1_3_TOOLS) $(RTL)
	@mkdir -p $(RTL_PROOF_1_3_WORK)
	@$(RTL_PROOF_1_3_RUN) $(RTL_PROOF_1_3_WORK)/good $(RTL_PROOF_1_3_BASE) $(RTL) > $(RTL_PROOF_1_3_WORK)/good.log 2>&1; \
	  status=$$?; \
	  grep -e 'registers cut' -e 'paired with' -e 'take the name' -e ': exit ' -e '^Verdict: ' -e '^Found difference' \
	    $(RTL_PROOF_1_3_WORK)/good.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "the RTL is not proved equal to $(RTL_PROOF_1_3_BASE), see $(RTL_PROOF_1_3_WORK)/good.log"; exit 1; \
	  fi
	@echo "the RTL is proved equal to $(RTL_PROOF_1_3_BASE) register by register outside the changed registers, with rst_core_n high, tx_lost low and the drop synchronizers released"

# A bad copy passes only if the proof exits 1 on it, so an open answer (2) fails here too.
RTL_PROOF_1_3_BAD_TARGETS := $(addprefix rtl-proof-1.3-fails-,$(RTL_PROOF_1_3_BAD_COPIES))

.PHONY: $(RTL_PROOF_1_3_BAD_TARGETS)

rtl-proof-1.3-fails: $(RTL_PROOF_1_3_BAD_TARGETS)

$(RTL_PROOF_1_3_BAD_TARGETS): rtl-proof-1.3-fails-%: $(RTL_PROOF_1_3_TOOLS) $(RTL)
	@rm -rf $(RTL_PROOF_1_3_WORK)/bad-$*-rtl && mkdir -p $(RTL_PROOF_1_3_WORK)/bad-$*-rtl
	@cp $(RTL) $(RTL_PROOF_1_3_WORK)/bad-$*-rtl/
	@sed '$(RTL_PROOF_1_3_BAD_EDIT_$*)' $(filter %/$(RTL_PROOF_1_3_BAD_FILE_$*),$(RTL)) \
	  > $(RTL_PROOF_1_3_WORK)/bad-$*-rtl/$(RTL_PROOF_1_3_BAD_FILE_$*)
	@test "$$(diff $(filter %/$(RTL_PROOF_1_3_BAD_FILE_$*),$(RTL)) $(RTL_PROOF_1_3_WORK)/bad-$*-rtl/$(RTL_PROOF_1_3_BAD_FILE_$*) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_1_3_BAD_FILE_$*)"; exit 1; }
	@$(RTL_PROOF_1_3_RUN) $(RTL_PROOF_1_3_WORK)/bad-$* $(RTL_PROOF_1_3_BASE) \
	  $(addprefix $(RTL_PROOF_1_3_WORK)/bad-$*-rtl/,$(notdir $(RTL))) > $(RTL_PROOF_1_3_WORK)/bad-$*.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' -e '^why: ' $(RTL_PROOF_1_3_WORK)/bad-$*.log; \
	  if [ $$status -ne 1 ]; then echo "the claim did not tell the $* copy apart, see $(RTL_PROOF_1_3_WORK)/bad-$*.log"; exit 1; fi
	@echo "the claim told the $* copy of $(RTL_PROOF_1_3_BAD_FILE_$*) apart from $(RTL_PROOF_1_3_BASE)"
