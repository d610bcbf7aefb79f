# Proofs that mutants left alive by the benches change no output of their
# unit under its legal inputs, and runs of the same miters on caught mutants,
# which must fail. Outputs go to build/formal/MUTANT.

FORMAL_RUN = formal/run_proof.sh

.PHONY: proofs proofs-bad proof-94

proofs:
	status=0; \
	$(FORMAL_RUN) 90 bank_update pass 4 || status=1; \
	$(FORMAL_RUN) 93 scan_unit pass || status=1; \
	$(FORMAL_RUN) 104 bank_xbar pass || status=1; \
	exit $$status

proofs-bad:
	status=0; \
	$(FORMAL_RUN) 102 bank_update fail 2 || status=1; \
	$(FORMAL_RUN) 99 scan_unit fail || status=1; \
	$(FORMAL_RUN) 105 bank_xbar fail || status=1; \
	exit $$status

# The FIFO mutant reaches wr_space, so its miter is expected to fail
proof-94:
	$(FORMAL_RUN) 94 result_fifo fail
