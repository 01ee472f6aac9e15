# Stand-in targets for the self-test of the release chains: one chain passes,
# one fails in its second target, and its third must then be skipped.
.PHONY: first-build first-signoff first-checks second-build second-signoff second-checks

first-build second-build:
	@sleep 1

first-signoff first-checks:
	@sleep 2

second-signoff:
	@echo "SIGNOFF FAIL stand-in"; exit 1

second-checks:
	@echo "must not run"
