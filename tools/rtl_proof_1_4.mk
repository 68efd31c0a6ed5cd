# RTL PROOF AGAINST 1.4
# Included from the top Makefile after RTL is set. The design RTL is proved equal to the 1.4 RTL, exported by git
# from its commit, register by register outside the changed registers, with BYTE_TIME at its reset value, the host
# pace open and the host output buffer empty.
RTL_PROOF_1_4_WORK := build/rtl-proof-1.4
RTL_PROOF_1_4 := tools/rtl_proof_1_4.sh
RTL_PROOF_1_4_TOOLS := $(RTL_PROOF_1_4) tools/rtl_proof_netlist.py
RTL_PROOF_1_4_BASE := 9e2e17b

# name[0] to name[width - 1], the flops of a flattened register
bits_1_4 = $(foreach bit,$(shell seq 0 $$(($(2) - 1))),$(1)[$(bit)])

# CHANGED REGISTERS
# The gate check's flags and the thresholds behind them (per port in 1.4, the shared serial multiplier in 1.5),
# BYTE_TIME and the read answer bits that it changes, the host pace in the parser and the host receive side, and
# the host output register, skid and buffer.
RTL_PROOF_1_4_GATES := $(foreach port,0 1 2,g_gate[$(port)].u_gate_sched)
RTL_PROOF_1_4_FITS := $(foreach gate,$(RTL_PROOF_1_4_GATES), \
  $(call bits_1_4,$(gate).cut_fits,2) $(call bits_1_4,$(gate).stored_fits,2) \
  $(call bits_1_4,$(gate).cut_threshold,28) $(call bits_1_4,$(gate).stored_threshold,28))
RTL_PROOF_1_4_WINDOW := $(addprefix u_window_time.,active cut_class cut_due \
  $(call bits_1_4,client,3) $(call bits_1_4,last_stored,3) \
  $(call bits_1_4,waiting,6) $(call bits_1_4,stored_valid,6) \
  $(call bits_1_4,cut_threshold,28) $(call bits_1_4,stored_threshold,84) \
  $(call bits_1_4,u_wire_time.step_left,11) $(call bits_1_4,u_wire_time.sum,14))
RTL_PROOF_1_4_REGS := $(call bits_1_4,u_regs.byte_time,9) $(call bits_1_4,u_regs.response_code,2) \
  u_regs.response_rdata[0] u_regs.response_rdata[4] u_regs.response_rdata[8]
RTL_PROOF_1_4_PACE := \
  $(addprefix g_parser[3].u_parser.,$(call bits_1_4,pace_phase,5) $(call bits_1_4,pace_credit,2) \
    $(call bits_1_4,pace_balance,11) pace_over) \
  $(call bits_1_4,u_host_rx.pace_balance,11)
RTL_PROOF_1_4_HOST_OUT := $(addprefix u_host_tx.,host_out_tvalid skid_valid \
  $(call bits_1_4,out_transfer,38) $(call bits_1_4,skid_transfer,38) \
  $(call bits_1_4,entry,76) $(call bits_1_4,full,2) write_pointer write_blocked read_pointer)
RTL_PROOF_1_4_CUT := $(RTL_PROOF_1_4_FITS) $(RTL_PROOF_1_4_WINDOW) $(RTL_PROOF_1_4_REGS) $(RTL_PROOF_1_4_PACE) \
  $(RTL_PROOF_1_4_HOST_OUT)

# HELD INPUTS
# BYTE_TIME at 273 (bits 0, 4 and 8). The parser's pace never holds a word (1.4 pace_credit 3, 1.5 pace_over 0),
# and with both host receive balances at 0 the two releases give the same ready. The host output buffer is empty
# with its write pointer at entry 0, and 1.4's skid is empty, so the egress word is taken alike.
RTL_PROOF_1_4_HOLD := \
  $(foreach bit,0 1 2 3 4 5 6 7 8,cut_u_regs_byte_time_$(bit)=$(if $(filter 0 4 8,$(bit)),1,0)) \
  cut_g_parser_3_u_parser_pace_credit_0=1 cut_g_parser_3_u_parser_pace_credit_1=1 \
  cut_g_parser_3_u_parser_pace_over=0 \
  $(foreach bit,$(shell seq 0 10),cut_u_host_rx_pace_balance_$(bit)=0) \
  cut_u_host_tx_skid_valid=0 cut_u_host_tx_full_0=0 cut_u_host_tx_full_1=0 cut_u_host_tx_write_pointer=0 \
  cut_u_host_tx_write_blocked=0

# OUTPUTS LEFT OUT
# The host output pins come from the cut output register in 1.4 and from the cut buffer in 1.5.
RTL_PROOF_1_4_DROP := host_out_tdata host_out_tkeep host_out_tlast host_out_tuser host_out_tvalid

RTL_PROOF_1_4_RUN = CUT='$(strip $(RTL_PROOF_1_4_CUT))' CUT_BASE=276 CUT_DESIGN=288 \
  PAIRED=0 ALIGNED=0 HOLD='$(strip $(RTL_PROOF_1_4_HOLD))' DROP='$(RTL_PROOF_1_4_DROP)' $(RTL_PROOF_1_4)

# BAD COPIES
# Each changes one line of unchanged logic beside the changes and must be told apart by the claim. The first
# inverts the last word's count in a stored frame's length, the register that the stored threshold is taken from.
# The second marks every error word of the parser's stream as a first word. The third swaps the two classes in the
# MAX_FRAME read answer, beside the new BYTE_TIME case. The fourth keeps the host transmit unpacker on the
# wrong half of a word, ahead of the new buffer.
RTL_PROOF_1_4_BAD_COPIES := length stream read unpack
RTL_PROOF_1_4_BAD_FILE_length := swf_egress.sv
RTL_PROOF_1_4_BAD_EDIT_length := s/<= {write_index\[c\]\[7:0\], word.count};/<= {write_index[c][7:0], ~word.count};/
RTL_PROOF_1_4_BAD_FILE_stream := swf_parser.sv
RTL_PROOF_1_4_BAD_EDIT_stream := s/send_head || (send_error \&\& error_first)/send_head || send_error/
RTL_PROOF_1_4_BAD_FILE_read := swf_regs.sv
RTL_PROOF_1_4_BAD_EDIT_read := s/\(max_frame\[\)1\(\], 5.d0, max_frame\[\)0\]/\10\21]/
RTL_PROOF_1_4_BAD_FILE_unpack := swf_host_tx.sv
RTL_PROOF_1_4_BAD_EDIT_unpack := s/high_half <= ~word_done;/high_half <= word_done;/

.PHONY: rtl-proof-1.4 rtl-proof-1.4-fails

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof-1.4: $(RTL_PROOF_1_4_TOOLS) $(RTL)
	@mkdir -p $(RTL_PROOF_1_4_WORK)
	@$(RTL_PROOF_1_4_RUN) $(RTL_PROOF_1_4_WORK)/good $(RTL_PROOF_1_4_BASE) $(RTL) > $(RTL_PROOF_1_4_WORK)/good.log 2>&1; \
	  status=$$?; \
	  grep -e 'registers cut' -e 'outputs taken off' -e 'take the name' -e ': exit ' -e '^Verdict: ' \
	    -e '^Found difference' -e '^why: ' $(RTL_PROOF_1_4_WORK)/good.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "the RTL is not proved equal to $(RTL_PROOF_1_4_BASE), see $(RTL_PROOF_1_4_WORK)/good.log"; exit 1; \
	  fi
	@echo "the RTL is proved equal to $(RTL_PROOF_1_4_BASE) register by register outside the changed registers, with BYTE_TIME at 273, the host pace open, the host output buffer empty and the host output pins left out"

# A bad copy passes only if the proof exits 1 on it, so an open answer (2) fails here too.
RTL_PROOF_1_4_BAD_TARGETS := $(addprefix rtl-proof-1.4-fails-,$(RTL_PROOF_1_4_BAD_COPIES))

.PHONY: $(RTL_PROOF_1_4_BAD_TARGETS)

rtl-proof-1.4-fails: $(RTL_PROOF_1_4_BAD_TARGETS)

$(RTL_PROOF_1_4_BAD_TARGETS): rtl-proof-1.4-fails-%: $(RTL_PROOF_1_4_TOOLS) $(RTL)
	@rm -rf $(RTL_PROOF_1_4_WORK)/bad-$*-rtl && mkdir -p $(RTL_PROOF_1_4_WORK)/bad-$*-rtl
	@cp $(RTL) $(RTL_PROOF_1_4_WORK)/bad-$*-rtl/
	@sed '$(RTL_PROOF_1_4_BAD_EDIT_$*)' $(filter %/$(RTL_PROOF_1_4_BAD_FILE_$*),$(RTL)) \
	  > $(RTL_PROOF_1_4_WORK)/bad-$*-rtl/$(RTL_PROOF_1_4_BAD_FILE_$*)
	@test "$$(diff $(filter %/$(RTL_PROOF_1_4_BAD_FILE_$*),$(RTL)) $(RTL_PROOF_1_4_WORK)/bad-$*-rtl/$(RTL_PROOF_1_4_BAD_FILE_$*) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_1_4_BAD_FILE_$*)"; exit 1; }
	@$(RTL_PROOF_1_4_RUN) $(RTL_PROOF_1_4_WORK)/bad-$* $(RTL_PROOF_1_4_BASE) \
	  $(addprefix $(RTL_PROOF_1_4_WORK)/bad-$*-rtl/,$(notdir $(RTL))) > $(RTL_PROOF_1_4_WORK)/bad-$*.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' -e '^why: ' $(RTL_PROOF_1_4_WORK)/bad-$*.log; \
	  if [ $$status -ne 1 ]; then echo "the claim did not tell the $* copy apart, see $(RTL_PROOF_1_4_WORK)/bad-$*.log"; exit 1; fi
	@echo "the claim told the $* copy of $(RTL_PROOF_1_4_BAD_FILE_$*) apart from $(RTL_PROOF_1_4_BASE)"
