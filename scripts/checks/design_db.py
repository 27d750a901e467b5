import os
import sys

try:
    import odb
    import openroad
except ImportError:
    odb = None
    openroad = None


def run_in_openroad(script):
    """Restart a check under openroad -python when odb is not importable."""
    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(script), *sys.argv[1:]])


def finish(code):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def liberty_path():
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
    return os.path.join(folder, "sg13g2_stdcell_slow_1p08V_125C.lib")


_open_techs = []


def open_database(path):
    """Returns (design, block), or raises FileNotFoundError or ValueError."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"database {path} not found")
    if not os.path.isfile(liberty_path()):
        raise FileNotFoundError(f"Liberty {liberty_path()} not found")
    # The database lives as long as its Tech object, so keep a reference.
    tech = openroad.Tech()
    _open_techs.append(tech)
    tech.readLiberty(liberty_path())
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise ValueError(f"{path} holds no block")
    return design, block


class Classifier:
    """Sorts masters into buffer, inverter, register, clock_gate, tie, memory, passive and logic."""

    def __init__(self, design):
        self.design = design
        self.classes = {}
        self.flags = {}

    def tcl(self, command):
        return self.design.evalTclString(command).strip()

    def pin_flag(self, master_name, pin_name, flag):
        key = (master_name, pin_name, flag)
        if key not in self.flags:
            pins = f"[get_lib_pins -quiet {{{master_name}/{pin_name}}}]"
            self.flags[key] = self.tcl(f"expr {{[llength {pins}] > 0 && [get_property [lindex {pins} 0] {flag}]}}") == "1"
        return self.flags[key]

    def master_class(self, master):
        name = master.getName()
        if name in self.classes:
            return self.classes[name]
        signals = [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK")]
        outputs = [m for m in signals if m.getIoType() == "OUTPUT"]
        inputs = [m for m in signals if m.getIoType() == "INPUT"]
        liberty = f"[sta::find_liberty_cell {name}]"
        if master.getType() != "CORE":
            kind = "memory" if master.isBlock() else "passive"
        elif not outputs:
            kind = "passive"
        elif self.tcl(f"expr {{{liberty} eq \"NULL\"}}") == "1":
            kind = "unknown"
        elif self.tcl(f"{liberty} is_buffer") == "1":
            kind = "buffer"
        elif self.tcl(f"{liberty} is_inverter") == "1":
            kind = "inverter"
        elif not inputs:
            kind = "tie"
        elif any(self.pin_flag(name, m.getName(), "is_register_clock") for m in inputs):
            kind = "register"
        elif master.isSequential():
            kind = "clock_gate"
        else:
            kind = "logic"
        self.classes[name] = kind
        return kind

    def inst_class(self, inst):
        return self.master_class(inst.getMaster())

    def clock_pin(self, inst):
        master = inst.getMaster()
        for mterm in master.getMTerms():
            if mterm.getIoType() == "INPUT" and self.pin_flag(master.getName(), mterm.getName(), "is_register_clock"):
                return inst.findITerm(mterm.getName())
        return None

    def clock_input(self, inst):
        master = inst.getMaster()
        for mterm in master.getMTerms():
            if mterm.getIoType() == "INPUT" and self.pin_flag(master.getName(), mterm.getName(), "is_clock"):
                return inst.findITerm(mterm.getName())
        return None


_drivers = {}


# Clock and enable nets have thousands of pins, so each net is searched once.
def driver(net):
    key = int(net.this)
    if key not in _drivers:
        _drivers[key] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return _drivers[key]


def first_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def first_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(classifier, iterm):
    """Clock port behind a clock pin as (port, inverted), or None."""
    inverted = False
    net = iterm.getNet()
    for _ in range(256):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        kind = classifier.inst_class(inst)
        if kind == "buffer":
            net = first_input(inst).getNet()
        elif kind == "inverter":
            inverted = not inverted
            net = first_input(inst).getNet()
        elif kind == "clock_gate":
            pin = classifier.clock_input(inst)
            if pin is None:
                return None
            net = pin.getNet()
        else:
            return None
    return None


def source_through_buffers(classifier, net):
    """Driver of a net past buffers: ('port', bterm), ('pin', iterm) or (None, None)."""
    for _ in range(256):
        if net is None:
            return None, None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port", bterm
        source = driver(net)
        if source is None:
            return None, None
        if classifier.inst_class(source.getInst()) != "buffer":
            return "pin", source
        net = first_input(source.getInst()).getNet()
    return None, None


def loads_through_buffers(classifier, net):
    """Input pins and output ports at the far side of buffer trees."""
    pins = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [b for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if classifier.inst_class(inst) == "buffer":
                pending.append(first_output(inst).getNet())
            elif classifier.inst_class(inst) != "passive":
                pins.append(iterm)
    return pins, ports
