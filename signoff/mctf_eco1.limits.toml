# Fleece-MCTF after engineering change 1 (luma-only filtering): the specification's limits of the block, unchanged
include = "signoff/mctf.limits.toml"
