"""Print the level's constraint settings from its sign-off configuration, for make.

usage: python3 scripts/level_settings.py signoff/NAME.toml

Follows the configuration's includes, takes the variables of its mode func (the periods of both
clocks and the crossing limit that constraints/func.sdc and shift.sdc read) and prints them as
NAME=VALUE words. Exits 1 when the configuration or a variable is missing, or when the modes give
different values, so that the flow never runs on constraints of another level.
"""
import sys
import tomllib
from pathlib import Path

SETTINGS = ("DEC_PERIOD_PS", "FAB_PERIOD_PS", "CROSSING_LIMIT_PS")


def modes(path, seen=()):
    if path in seen:
        sys.exit(f"level_settings: {path} includes itself")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    found = list(config.get("mode", []))
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += modes(Path(name), seen + (path,))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    found = modes(Path(sys.argv[1]))
    values = {}
    for mode in found:
        for name in SETTINGS:
            value = mode.get("vars", {}).get(name)
            if value is None:
                sys.exit(f"level_settings: mode {mode.get('name')} of {sys.argv[1]} does not set {name}")
            if values.setdefault(name, str(value)) != str(value):
                sys.exit(f"level_settings: the modes of {sys.argv[1]} set {name} to {values[name]} and {value}")
    if not found or any(name not in values for name in SETTINGS):
        sys.exit(f"level_settings: {sys.argv[1]} has no mode with {', '.join(SETTINGS)}")
    print(" ".join(f"{name}={values[name]}" for name in SETTINGS))


if __name__ == "__main__":
    main()
