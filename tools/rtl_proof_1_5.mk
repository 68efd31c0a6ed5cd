# RTL PROOF AGAINST 1.5
# Included from the top Makefile after RTL is set. The design RTL is proved equal to the 1.5 RTL, exported by git
# from its commit, register by register outside the registers of the host frame's transmit room and of the gate
# check's setting writes, with the room hold off and the cut-through thresholds valid. Two claims are made: claim
# on the design as it is, and held on a copy in which no write of MAX_FRAME or BYTE_TIME clears a threshold.
RTL_PROOF_1_5_WORK := build/rtl-proof-1.5
RTL_PROOF_1_5 := tools/rtl_proof_1_5.sh
RTL_PROOF_1_5_TOOLS := $(RTL_PROOF_1_5) tools/rtl_proof_netlist.py
RTL_PROOF_1_5_BASE := d4388d8

bits_1_5 = $(foreach bit,$(shell seq 0 $$(($(2) - 1))),$(1)[$(bit)])

# CHANGED REGISTERS
# The transmit room flags and the host parser's room hold, the valid flags of the cut-through thresholds and their
# waiting flags, all new in 1.6. The stored clients' waiting and valid flags also take the write pulse in 1.6, so
# claim cuts them and held compares them.
RTL_PROOF_1_5_ROOM := $(call bits_1_5,tx_crowded,3) g_parser[3].u_parser.room_hold
RTL_PROOF_1_5_CUT_THROUGH := $(addprefix u_window_time.,$(call bits_1_5,cut_waiting,2) $(call bits_1_5,cut_valid,2))
RTL_PROOF_1_5_STORED := $(addprefix u_window_time.,$(call bits_1_5,waiting,6) $(call bits_1_5,stored_valid,6))
# The window flags of the line egresses' gate schedulers, which the write pulse also clears in 1.6 at the edge where
# the new value lands. Synthesis leaves the host egress's flags out on both sides.
RTL_PROOF_1_5_FITS := $(foreach port,0 1 2,$(call bits_1_5,g_gate[$(port)].u_gate_sched.cut_fits,2) \
  $(call bits_1_5,g_gate[$(port)].u_gate_sched.stored_fits,2))

# HELD INPUTS
# The room hold off, as in 1.5, which has none. The cut-through thresholds valid, as 1.5 takes them from reset on.
RTL_PROOF_1_5_HOLD := cut_g_parser_3_u_parser_room_hold=0 cut_u_window_time_cut_valid_0=1 \
  cut_u_window_time_cut_valid_1=1

# BYTE_TIME
# The claims leave BYTE_TIME free. RTL_PROOF_1_5_BYTE_TIME=307 (or any value) cuts it on both sides and holds it.
RTL_PROOF_1_5_BYTE_TIME ?=
RTL_PROOF_1_5_BYTE_CUT := $(if $(RTL_PROOF_1_5_BYTE_TIME),$(call bits_1_5,u_regs.byte_time,9))
RTL_PROOF_1_5_BYTE_HOLD := $(if $(RTL_PROOF_1_5_BYTE_TIME),$(foreach bit,0 1 2 3 4 5 6 7 8, \
  cut_u_regs_byte_time_$(bit)=$(shell echo $$(( ($(RTL_PROOF_1_5_BYTE_TIME) >> $(bit)) & 1 )))))
RTL_PROOF_1_5_BYTE_COUNT := $(if $(RTL_PROOF_1_5_BYTE_TIME),9,0)

# CLAIMS
# held ties check_write low in its copy of the design, an edit that the checker does not see.
RTL_PROOF_1_5_CLAIMS := claim held
RTL_PROOF_1_5_SET_claim = CUT='$(strip $(RTL_PROOF_1_5_ROOM) $(RTL_PROOF_1_5_CUT_THROUGH) $(RTL_PROOF_1_5_STORED) \
  $(RTL_PROOF_1_5_FITS) $(RTL_PROOF_1_5_BYTE_CUT))' CUT_BASE=$$((24 + $(RTL_PROOF_1_5_BYTE_COUNT))) \
  CUT_DESIGN=$$((32 + $(RTL_PROOF_1_5_BYTE_COUNT)))
RTL_PROOF_1_5_SET_held = EDIT_FILE=swf_regs.sv EDIT="s/assign check_write = .*;/assign check_write = 1'b0;/" \
  CUT='$(strip $(RTL_PROOF_1_5_ROOM) $(RTL_PROOF_1_5_CUT_THROUGH) $(RTL_PROOF_1_5_BYTE_CUT))' \
  CUT_BASE=$(RTL_PROOF_1_5_BYTE_COUNT) CUT_DESIGN=$$((8 + $(RTL_PROOF_1_5_BYTE_COUNT)))
RTL_PROOF_1_5_RUN = $(RTL_PROOF_1_5_SET_$(1)) CLAIM=$(1) ALIGNED=0 \
  HOLD='$(strip $(RTL_PROOF_1_5_HOLD) $(RTL_PROOF_1_5_BYTE_HOLD))' $(RTL_PROOF_1_5)

# BAD COPIES
# Each changes one line of unchanged logic beside the changes and must be told apart by the claim named with it.
# pace drains the host pace balance by 31 in place of 32, three lines below the new room hold. stored drops the
# stored_new term from the stored fit flag, on the line under the new cut-through valid term, and is judged by held,
# where the fit flags are paired rather than cut. write loads byte_time[8]
# under the strobe of the low lane, a few lines above the new write pulse. egress takes the line egresses' down flag
# from port 0's reset in place of the host port's, just above the new room flags. pass clears a buffer's waiting flag
# whenever the round robin points at it, also during another pass, in the loop that the write pulse now reaches.
RTL_PROOF_1_5_BAD_COPIES := pace stored write egress pass
RTL_PROOF_1_5_BAD_CLAIM_pace := claim
RTL_PROOF_1_5_BAD_FILE_pace := swf_parser.sv
RTL_PROOF_1_5_BAD_EDIT_pace := s/pace_balance - 11'd32 : 11'd0;/pace_balance - 11'd31 : 11'd0;/
RTL_PROOF_1_5_BAD_CLAIM_stored := held
RTL_PROOF_1_5_BAD_FILE_stored := swf_gate_sched.sv
RTL_PROOF_1_5_BAD_EDIT_stored := s/stored_valid\[c\] \&\& !stored_new\[c\]$$/stored_valid[c]/
RTL_PROOF_1_5_BAD_CLAIM_write := claim
RTL_PROOF_1_5_BAD_FILE_write := swf_regs.sv
RTL_PROOF_1_5_BAD_EDIT_write := s/select_byte_time \&\& request_wstrb\[1\]/select_byte_time \&\& request_wstrb[0]/
RTL_PROOF_1_5_BAD_CLAIM_egress := claim
RTL_PROOF_1_5_BAD_FILE_egress := swf_top.sv
RTL_PROOF_1_5_BAD_EDIT_egress := s/assign egress_down\[p\] = port_in_reset\[3\];/assign egress_down[p] = port_in_reset[0];/
RTL_PROOF_1_5_BAD_CLAIM_pass := held
RTL_PROOF_1_5_BAD_FILE_pass := swf_window_time.sv
RTL_PROOF_1_5_BAD_EDIT_pass := s/else if (start \&\& next_client == 3'(k)) begin/else if (next_client == 3'(k)) begin/

comma := ,

.PHONY: rtl-proof-1.5 rtl-proof-1.5-fails $(addprefix rtl-proof-1.5-,$(RTL_PROOF_1_5_CLAIMS))

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof-1.5: $(addprefix rtl-proof-1.5-,$(RTL_PROOF_1_5_CLAIMS))
	@echo "the RTL is proved equal to $(RTL_PROOF_1_5_BASE) register by register outside the transmit room and gate check write registers, with the room hold off and the cut-through thresholds valid$(if $(RTL_PROOF_1_5_BYTE_TIME),$(comma) BYTE_TIME at $(RTL_PROOF_1_5_BYTE_TIME)), and with check_write low in the held copy"

$(addprefix rtl-proof-1.5-,$(RTL_PROOF_1_5_CLAIMS)): rtl-proof-1.5-%: $(RTL_PROOF_1_5_TOOLS) $(RTL)
	@mkdir -p $(RTL_PROOF_1_5_WORK)
	@$(call RTL_PROOF_1_5_RUN,$*) $(RTL_PROOF_1_5_WORK)/$* $(RTL_PROOF_1_5_BASE) $(RTL) \
	  > $(RTL_PROOF_1_5_WORK)/$*.log 2>&1; status=$$?; \
	  grep -e 'held: ' -e ' flops$$' -e 'registers cut' -e 'take the name' -e ': exit ' -e '^Verdict: ' \
	    -e '^Found difference' -e '^why: ' $(RTL_PROOF_1_5_WORK)/$*.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "$* does not prove the RTL equal to $(RTL_PROOF_1_5_BASE), see $(RTL_PROOF_1_5_WORK)/$*.log"; exit 1; \
	  fi

# A bad copy passes only if its claim exits 1 on it, so an open answer (2) fails here too.
RTL_PROOF_1_5_BAD_TARGETS := $(addprefix rtl-proof-1.5-fails-,$(RTL_PROOF_1_5_BAD_COPIES))

.PHONY: $(RTL_PROOF_1_5_BAD_TARGETS)

rtl-proof-1.5-fails: $(RTL_PROOF_1_5_BAD_TARGETS)

$(RTL_PROOF_1_5_BAD_TARGETS): rtl-proof-1.5-fails-%: $(RTL_PROOF_1_5_TOOLS) $(RTL)
	@rm -rf $(RTL_PROOF_1_5_WORK)/bad-$*-rtl && mkdir -p $(RTL_PROOF_1_5_WORK)/bad-$*-rtl
	@cp $(RTL) $(RTL_PROOF_1_5_WORK)/bad-$*-rtl/
	@sed "$(RTL_PROOF_1_5_BAD_EDIT_$*)" $(filter %/$(RTL_PROOF_1_5_BAD_FILE_$*),$(RTL)) \
	  > $(RTL_PROOF_1_5_WORK)/bad-$*-rtl/$(RTL_PROOF_1_5_BAD_FILE_$*)
	@test "$$(diff $(filter %/$(RTL_PROOF_1_5_BAD_FILE_$*),$(RTL)) $(RTL_PROOF_1_5_WORK)/bad-$*-rtl/$(RTL_PROOF_1_5_BAD_FILE_$*) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_1_5_BAD_FILE_$*)"; exit 1; }
	@$(call RTL_PROOF_1_5_RUN,$(RTL_PROOF_1_5_BAD_CLAIM_$*)) $(RTL_PROOF_1_5_WORK)/bad-$* $(RTL_PROOF_1_5_BASE) \
	  $(addprefix $(RTL_PROOF_1_5_WORK)/bad-$*-rtl/,$(notdir $(RTL))) > $(RTL_PROOF_1_5_WORK)/bad-$*.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' -e '^why: ' $(RTL_PROOF_1_5_WORK)/bad-$*.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "$(RTL_PROOF_1_5_BAD_CLAIM_$*) did not tell the $* copy apart, see $(RTL_PROOF_1_5_WORK)/bad-$*.log"; exit 1; \
	  fi
	@echo "$(RTL_PROOF_1_5_BAD_CLAIM_$*) told the $* copy of $(RTL_PROOF_1_5_BAD_FILE_$*) apart from $(RTL_PROOF_1_5_BASE)"
