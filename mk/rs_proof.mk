# ======================================================================
# rs_proof.mk              The Reed-Solomon restart in a lane netlist
# ======================================================================

# Proves that at a feed with the restart the next Reed-Solomon remainders
# do not depend on the present ones, in the partition netlist
# (scripts/rs_restart_proof.py). It stands beside the four-state netlist
# run, which carries the remainders' power-up unknown through that feed.
# Its bad input leaves the restart free, and the proof must then fail.
RS_PROOF_NETLIST ?= $(LANE)/6_final.v

.PHONY: rs-restart-proof test-rs-restart-proof

rs-restart-proof:
	python3 scripts/rs_restart_proof.py --netlist $(RS_PROOF_NETLIST) --out build/rs_restart_proof

test-rs-restart-proof:
	@mkdir -p build/rs_restart_proof_bad
	@if python3 scripts/rs_restart_proof.py --netlist $(RS_PROOF_NETLIST) --out build/rs_restart_proof_bad \
	    --drop-restart > build/rs_restart_proof_bad/run.log 2>&1; then \
	  cat build/rs_restart_proof_bad/run.log; echo "the proof passed with the restart free"; exit 1; \
	elif ! grep -q "restart free, a next remainder depends on the present remainders" build/rs_restart_proof_bad/run.log; then \
	  cat build/rs_restart_proof_bad/run.log; echo "the proof failed, but not on its counterexample"; exit 1; \
	else \
	  echo "the proof with the restart free fails on its counterexample, as it must"; \
	fi
