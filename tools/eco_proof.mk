# ECO PROOF
# Included from the top Makefile after BASE and ECO_BUILD are set. The final netlist of the 1.7 ECO is proved equal
# to that of 1.6, register by register, outside the next state of the two read data bits that the new ID changes.
# Neither netlist is made here, and a missing one fails the target.
ECO_PROOF_WORK := build/eco-proof
ECO_PROOF := tools/eco_proof.sh
ECO_PROOF_REWIRE := tests/eco_rewire.py
ECO_PROOF_NEW ?= $(ECO_BUILD)/13_final.v
ECO_PROOF_OLD ?= $(BASE)/13_final.v

# CHANGED REGISTERS
# ID reads 0x5357_4602 in place of 0x5357_4601, so only bits 0 and 1 of the read data register change.
ECO_PROOF_CUT := u_cfg.cfg_rdata[0]$$_DFFE_PP0P_ u_cfg.cfg_rdata[1]$$_DFFE_PP0P_

# CLAIMS
# functional holds scan_en low. scan leaves it free, so the scan data pins, and with them the chains, are compared.
ECO_PROOF_CLAIMS := functional scan
ECO_PROOF_HOLD_functional := scan_en=0
ECO_PROOF_HOLD_scan :=

# BAD COPIES
# Each is the new netlist with pins moved by tests/eco_rewire.py, and its claim must differ at the listed points
# and nowhere else. neighbour takes bit 2's D from the AOI gate in front of its inverter. spare puts spare_11_mux in
# front of bit 9 with the ID select on S and A1 left on its tie, so an ID read loads 0 where the ID has 1. chain
# takes bit 2's scan data from bit 0, past bit 1, which only the scan claim sees. uncut is the new netlist as it is,
# with nothing cut, and must differ at the two changed registers alone.
ECO_PROOF_BAD_COPIES := neighbour spare chain uncut
ECO_PROOF_BAD_CLAIM_neighbour := functional
ECO_PROOF_BAD_CUT_neighbour := $(ECO_PROOF_CUT)
ECO_PROOF_BAD_EDIT_neighbour := u_cfg.cfg_rdata[2]$$_DFFE_PP0P_/D=u_cfg._043_
ECO_PROOF_BAD_POINTS_neighbour := u_cfg.cfg_rdata[2]$$_DFFE_PP0P_:data
ECO_PROOF_BAD_CLAIM_spare := functional
ECO_PROOF_BAD_CUT_spare := $(ECO_PROOF_CUT)
ECO_PROOF_BAD_EDIT_spare := spare_11_mux/X=bad_rdata_9 spare_11_mux/A0=u_cfg._066_ spare_11_mux/S=u_cfg._064_ \
  u_cfg.cfg_rdata[9]$$_DFFE_PP0P_/D=bad_rdata_9
ECO_PROOF_BAD_POINTS_spare := u_cfg.cfg_rdata[9]$$_DFFE_PP0P_:data
ECO_PROOF_BAD_CLAIM_chain := scan
ECO_PROOF_BAD_CUT_chain := $(ECO_PROOF_CUT)
ECO_PROOF_BAD_EDIT_chain := u_cfg.cfg_rdata[2]$$_DFFE_PP0P_/SCD=net52005
ECO_PROOF_BAD_POINTS_chain := u_cfg.cfg_rdata[2]$$_DFFE_PP0P_:data
ECO_PROOF_BAD_CLAIM_uncut := functional
ECO_PROOF_BAD_CUT_uncut :=
ECO_PROOF_BAD_EDIT_uncut :=
ECO_PROOF_BAD_POINTS_uncut := $(ECO_PROOF_CUT:%=%:data)

# Names hold brackets and dollar signs, so each goes to the shell in single quotes.
eco_proof_quoted = $(foreach word,$(1),'$(word)')
eco_proof_verdict = sed -n 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //p' $(1) | grep -e '^Verdict: ' -e '^Found difference'
eco_proof_lines = grep -e '^no netlist' -e '^old: ' -e '^new: ' -e 'data pins cut' -e ': exit ' -e '^Verdict: ' \
  -e '^Found difference' -e '^why: ' -e '^compared: ' $(1)

.PHONY: eco-proof eco-proof-fails eco-proof-rtl $(addprefix eco-proof-,$(ECO_PROOF_CLAIMS))

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
eco-proof: $(addprefix eco-proof-,$(ECO_PROOF_CLAIMS))
	@echo "$(ECO_PROOF_NEW) is proved equal to $(ECO_PROOF_OLD) register by register outside the next state of cfg_rdata[0] and [1], with scan_en low and with it free"

$(addprefix eco-proof-,$(ECO_PROOF_CLAIMS)): eco-proof-%: $(ECO_PROOF)
	@mkdir -p $(ECO_PROOF_WORK)
	@CUT='$(ECO_PROOF_CUT)' HOLD='$(ECO_PROOF_HOLD_$*)' $(ECO_PROOF) $(ECO_PROOF_WORK)/$* $(ECO_PROOF_OLD) \
	  $(ECO_PROOF_NEW) > $(ECO_PROOF_WORK)/$*.log 2>&1; status=$$?; \
	  $(call eco_proof_lines,$(ECO_PROOF_WORK)/$*.log); \
	  if [ $$status -ne 0 ]; then \
	    echo "$* does not prove $(ECO_PROOF_NEW) equal to $(ECO_PROOF_OLD), see $(ECO_PROOF_WORK)/$*.log"; exit 1; \
	  fi

# A bad copy passes only if its claim exits 1 on it and the points that differ are exactly those of the edit.
ECO_PROOF_BAD_TARGETS := $(addprefix eco-proof-fails-,$(ECO_PROOF_BAD_COPIES))

.PHONY: $(ECO_PROOF_BAD_TARGETS) eco-proof-fails-rtl

eco-proof-fails: $(ECO_PROOF_BAD_TARGETS) eco-proof-fails-rtl

$(ECO_PROOF_BAD_TARGETS): eco-proof-fails-%: $(ECO_PROOF) $(ECO_PROOF_REWIRE)
	@mkdir -p $(ECO_PROOF_WORK)
	@test -f $(ECO_PROOF_NEW) || { echo "no netlist $(ECO_PROOF_NEW)"; exit 1; }
	@python3 $(ECO_PROOF_REWIRE) $(ECO_PROOF_NEW) $(ECO_PROOF_WORK)/bad-$*.v \
	  $(call eco_proof_quoted,$(ECO_PROOF_BAD_EDIT_$*))
	@CUT='$(ECO_PROOF_BAD_CUT_$*)' HOLD='$(ECO_PROOF_HOLD_$(ECO_PROOF_BAD_CLAIM_$*))' $(ECO_PROOF) \
	  $(ECO_PROOF_WORK)/bad-$* $(ECO_PROOF_OLD) $(ECO_PROOF_WORK)/bad-$*.v > $(ECO_PROOF_WORK)/bad-$*.log 2>&1; \
	  status=$$?; \
	  $(call eco_proof_lines,$(ECO_PROOF_WORK)/bad-$*.log) | grep -v ' -> '; \
	  if [ $$status -ne 1 ]; then \
	    echo "$(ECO_PROOF_BAD_CLAIM_$*) did not tell the $* copy apart, see $(ECO_PROOF_WORK)/bad-$*.log"; exit 1; \
	  fi; \
	  found=$$(sed -n 's/^Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(ECO_PROOF_WORK)/bad-$*.log | sort); \
	  expected=$$(printf '%s\n' $(call eco_proof_quoted,$(ECO_PROOF_BAD_POINTS_$*)) | sort); \
	  if [ "$$found" != "$$expected" ]; then \
	    echo "the $* copy differs at: $$found" | tr '\n' ' '; echo; echo "and not at: $$expected" | tr '\n' ' '; echo; \
	    exit 1; \
	  fi
	@echo '$(ECO_PROOF_BAD_CLAIM_$*) told the $* copy apart at $(ECO_PROOF_BAD_POINTS_$*) alone'

# PATCHED RTL
# The changed bits themselves are proved by the RTL equivalence check of the new netlist against the patched RTL,
# with the stages of its synthesis as hints. The check takes the scan outputs off and holds scan_en low. Its bad
# case is the 1.6 netlist, which must differ at cfg_rdata[0] or [1] and nowhere else.
ECO_PROOF_RTL_POINTS := cfg_rdata[0] cfg_rdata[1]

eco-proof-rtl: $(ECO_RTL) $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_PROOF_WORK)
	@test -f $(ECO_PROOF_NEW) || { echo "no netlist $(ECO_PROOF_NEW)"; exit 1; }
	@start=$$(date +%s); \
	  $(EQUIVALENCE) $(ECO_PROOF_NEW) $(ECO_PROOF_WORK)/rtl $(ECO_BUILD)/synth_stages $(ECO_RTL) \
	  > $(ECO_PROOF_WORK)/rtl.log 2>&1; status=$$?; \
	  echo "rtl: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(call eco_proof_verdict,$(ECO_PROOF_WORK)/rtl.log); \
	  if [ $$status -ne 0 ]; then \
	    echo "$(ECO_PROOF_NEW) is not proved equal to the patched RTL, see $(ECO_PROOF_WORK)/rtl.log"; exit 1; \
	  fi
	@echo "$(ECO_PROOF_NEW) is proved equal to the patched RTL"

eco-proof-fails-rtl: $(ECO_RTL) $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_PROOF_WORK)
	@test -f $(ECO_PROOF_OLD) || { echo "no netlist $(ECO_PROOF_OLD)"; exit 1; }
	@start=$$(date +%s); \
	  $(EQUIVALENCE) $(ECO_PROOF_OLD) $(ECO_PROOF_WORK)/bad-rtl $(ECO_BUILD)/synth_stages $(ECO_RTL) \
	  > $(ECO_PROOF_WORK)/bad-rtl.log 2>&1; status=$$?; \
	  echo "bad-rtl: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(call eco_proof_verdict,$(ECO_PROOF_WORK)/bad-rtl.log); \
	  if [ $$status -ne 1 ]; then \
	    echo "the check did not tell the 1.6 netlist apart from the patched RTL, see $(ECO_PROOF_WORK)/bad-rtl.log"; exit 1; \
	  fi; \
	  found=$$(sed -n 's/^.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(ECO_PROOF_WORK)/bad-rtl.log); \
	  [ -n "$$found" ] || { echo "the check named no point"; exit 1; }; \
	  extra=$$(echo "$$found" | grep -vxF $(foreach point,$(ECO_PROOF_RTL_POINTS),-e '$(point)')); \
	  [ -z "$$extra" ] || { echo "the 1.6 netlist also differs at: $$extra" | tr '\n' ' '; echo; exit 1; }
	@echo "the check told the 1.6 netlist apart from the patched RTL at cfg_rdata[0] or [1] alone"
