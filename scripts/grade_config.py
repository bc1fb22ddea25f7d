#!/usr/bin/env python3
# Speed grade settings

import json
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_TOLERANCE_PS = 0.001


class GradeError(Exception):
    pass


class Level:
    """One level's sign-off configuration of a speed grade, with its design description."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise GradeError(f"configuration {self.path} is missing")
        try:
            settings = tomllib.loads(self.path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise GradeError(f"{self.path} is not TOML: {error}")

        # Name of the run
        self.name = settings.get("name", self.path.stem)
        if "$" in self.name:
            raise GradeError(f"{self.path} names its run with a variable ({self.name})")

        # Core period of each mode
        self.modes = {}
        for mode in settings.get("mode", []):
            name = mode.get("name")
            value = mode.get("vars", {}).get("CORE_PERIOD_PS")
            if value is None:
                raise GradeError(f"{self.path}: mode {name} passes no CORE_PERIOD_PS")
            try:
                period = float(value)
            except (TypeError, ValueError):
                raise GradeError(f"{self.path}: mode {name} passes CORE_PERIOD_PS = {value!r}, not a number")
            if period <= 0.0:
                raise GradeError(f"{self.path}: mode {name} passes CORE_PERIOD_PS = {value!r}")
            self.modes[name] = str(value)
        if "func" not in self.modes:
            raise GradeError(f"{self.path} has no mode func")

        # Clocks of the design description
        design = settings.get("design")
        if not design:
            raise GradeError(f"{self.path} names no design description")
        self.design = ROOT / design
        if not self.design.is_file():
            raise GradeError(f"design description {self.design} is missing")
        try:
            clocks = json.loads(self.design.read_text()).get("clocks", [])
            self.clocks_ps = {clock["port"]: 1000.0 * float(clock["period_ns"]) for clock in clocks}
        except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
            raise GradeError(f"{self.design}: clocks not read ({error})")

        # Compare the description with mode func
        core = self.clock_ps("clk_core")
        if abs(core - self.core_period_ps("func")) > PERIOD_TOLERANCE_PS:
            raise GradeError(f"{self.design} gives clk_core {core:.3f} ps, {self.path} passes "
                             f"CORE_PERIOD_PS = {self.modes['func']} in mode func")

    def core_period_ps(self, mode):
        if mode not in self.modes:
            raise GradeError(f"{self.path} has no mode {mode}")
        return float(self.modes[mode])

    def clock_ps(self, port):
        if port not in self.clocks_ps:
            raise GradeError(f"{self.design} gives no period for {port}")
        return self.clocks_ps[port]
