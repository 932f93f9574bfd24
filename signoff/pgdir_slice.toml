include = "signoff/pgdir_slice.limits.toml"
design = "designs/pgdir_slice.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
