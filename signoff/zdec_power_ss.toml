include = ["signoff/$config.toml"]

[vars]
config = "zdec_1_1"

[power]
corner = "SS"
