.PHONY: xcheck
xcheck:
	bash tests/xcheck/run.sh --out build/xcheck
