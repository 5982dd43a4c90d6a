"""Speed grades of the hand-off."""

from dataclasses import dataclass

# Figures of the specification that do not follow the grade
REF_PERIOD_NS = 41.666
DEM_PERIOD_NS = 15.380
DEM_INPUT_DELAY_NS = 7.0


@dataclass(frozen=True)
class Grade:
    key: str
    name: str
    suffix: str
    pll_period: float

    @property
    def cfg_period(self):
        return round(2.0 * self.pll_period, 4)

    @property
    def pll_uncertainty(self):
        return round(0.03 * self.pll_period, 2)

    @property
    def cfg_uncertainty(self):
        return round(0.03 * self.cfg_period, 2)

    @property
    def pessimistic_ns(self):
        """A quarter of the clk_pll setup uncertainty, by which a model may be the more pessimistic."""
        return self.pll_uncertainty / 4.0

    def view(self, mode):
        """The hand-off name of a functional mode's constraints and models at this grade."""
        return f"{mode}{self.suffix}"


# The 75 MHz grade keeps the plain mode names; scan shift is the same at both grades
GRADES = {
    "75": Grade("75", "75 MHz grade", "", 13.333),
    "fast": Grade("fast", "faster grade", "_fast", 10.254),
}
FUNCTIONAL_MODES = ("acquisition", "monitor")


def chosen(keys):
    """Return the grades named on a command line, in their order, or fail on an unknown one."""
    unknown = [key for key in keys if key not in GRADES]
    if unknown:
        raise SystemExit(f"unknown speed grade {', '.join(unknown)}; the grades are {', '.join(GRADES)}")
    return [GRADES[key] for key in keys]
