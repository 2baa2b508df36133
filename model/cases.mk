CASES_DIR := tests/cases

.PHONY: cases
cases:
	cd model && python3 check_model.py
	python3 model/make_cases.py --out $(CASES_DIR) --quiet
