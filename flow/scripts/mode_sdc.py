"""Print the SDC files of one mode of a sign-off configuration, in the order sign-off reads them."""
import sys
import tomllib

config_path, mode_name = sys.argv[1], sys.argv[2]
path = config_path
for _ in range(8):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == mode_name]
    if modes or "include" not in config:
        break
    path = config["include"]
if len(modes) != 1 or not modes[0].get("sdc"):
    sys.exit(f"{config_path} has no single {mode_name} mode with an sdc list")
print(" ".join(modes[0]["sdc"]))
