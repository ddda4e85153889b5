include = "signoff/stash_bank.toml"

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
