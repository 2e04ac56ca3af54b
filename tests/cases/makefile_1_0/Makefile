# The bad case of tests/dry_run.sh: the shape of release 1.0's release recipe, one shell line that
# joins $(MAKE) to the sign-off runs, so that make -n runs the whole line. Under the check the
# sign-off command is a stub that stops at once.
help:
	@echo "release"

release:
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/nitre_ldpc.toml --release --out build/signoff/release/nitre_ldpc || status=1; \
	exit $$status

views:
	@echo "views"
