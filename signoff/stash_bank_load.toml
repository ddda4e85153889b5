include = "signoff/stash_bank.toml"

[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
