import glob
import os
import re
import sys
import tomllib


def expanded(path, values, where):
    def value(match):
        name = match.group(1)
        if name in values:
            return values[name]
        if name in ("PDK_ROOT", "FLOW_HOME") and name in os.environ:
            return os.environ[name]
        sys.exit(f"{where}: no value for ${name} in {path}")

    path = re.sub(r"\$(\w+)", value, path)
    if "*" in path:
        found = sorted(glob.glob(path))
        if not found:
            sys.exit(f"{where}: {path} matches no file")
        return found
    return [path]


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 2 != 1 or any(flag != "-D" for flag in arguments[1::2]):
        sys.exit("usage: handoff_modes.py SIGNOFF_TOML [-D NAME=VALUE]...")
    config_path = arguments[0]
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)

    # [vars], and their values from the command line, as signoff's -D gives them
    values = dict(config.get("vars", {}))
    for setting in arguments[2::2]:
        name, equals, value = setting.partition("=")
        if not equals:
            sys.exit(f"-D {setting}: not NAME=VALUE")
        values[name] = value

    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"{config_path}: no [[mode]] table")
    for mode in modes:
        where = f"{config_path}: mode {mode['name']}"
        if not mode.get("sdc"):
            sys.exit(f"{where} names no SDC")
        # settings that signoff gives the SDC would not reach the written view
        if "vars" in mode:
            sys.exit(f"{where} sets vars, which the written SDC would not carry")
        files = [found for path in mode["sdc"] for found in expanded(path, values, where)]
        if any(" " in path for path in files):
            sys.exit(f"{where}: a path holds a space")
        print(mode["name"], *files)


if __name__ == "__main__":
    main()
