import re
from collections import defaultdict

CLOCK_THROUGH = {"A": ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"), "CLK": ("sg13g2_lgcp_", "sg13g2_slgcp_")}
SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")


def lef_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                found = re.search(r"DIRECTION (\w+)", pin_body)
                directions[master][pin] = found.group(1) if found else "INOUT"
    return directions


class Design:
    def __init__(self, def_path, lef_paths):
        text = open(def_path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.directions = lef_pin_directions(lef_paths)
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);\s*$", section, re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) / self.units for v in halo.groups()) if halo else None,
            }
        self.pins = {}
        section = self.section(text, "PINS")
        for name, rest in re.findall(r"^\s*- (\S+) (.*?);\s*$", section, re.M | re.S):
            net = re.search(r"\+ NET (\S+)", rest)
            direction = re.search(r"\+ DIRECTION (\w+)", rest)
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "special": "+ SPECIAL" in rest,
                "direction": direction.group(1) if direction else "INOUT",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }
        self.blockages = []
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            owner = re.search(r"\+ COMPONENT (\S+)", match.group(1))
            self.blockages.append({
                "component": owner.group(1) if owner else None,
                "soft": "+ SOFT" in match.group(1),
                "box": tuple(int(v) / self.units for v in match.groups()[1:]),
            })
        self.nets = {}
        self.net_of = {}
        section = self.section(text, "NETS")
        for name, rest in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
            pins = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            self.nets[name] = pins
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.is_input_port(pin) else "INPUT"
        return self.directions[self.components[inst]["master"]].get(pin, "INOUT")

    def is_input_port(self, port):
        return self.pins.get(port, {}).get("direction") == "INPUT"

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def flops(self):
        return [name for name, comp in self.components.items() if comp["master"].startswith(SCAN_FLOPS)]

    def clock_root(self, inst, pin="CLK"):
        seen = 0
        while seen < 64:
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            inst, out_pin = source
            if inst == "PIN":
                return out_pin
            master = self.components[inst]["master"]
            for through, prefixes in CLOCK_THROUGH.items():
                if master.startswith(prefixes):
                    pin = through
                    break
            else:
                return inst
            seen += 1
        return None

    def clock_gate(self, inst, pin="CLK"):
        """The clock gate nearest above a clock pin, or None where the pin is clocked from its root."""
        for _ in range(64):
            source = self.driver(self.net_of.get((inst, pin)))
            if source is None or source[0] == "PIN":
                return None
            inst = source[0]
            master = self.components[inst]["master"]
            if master.startswith(CLOCK_THROUGH["CLK"]):
                return inst
            if not master.startswith(CLOCK_THROUGH["A"]):
                return None
            pin = "A"
        return None

