ci:
	signoff lock
	python3 model/test_shp_model.py
