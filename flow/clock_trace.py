# Drivers and clock sources of instances, shared by the scan stitching and the floorplan check
import odb


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


class ClockTrace:
    """Walks back from a register's clock pin through buffers and clock gates to the clock port."""

    def __init__(self):
        self.drivers = {}

    def sources(self, inst):
        # the clock port's name and the first clock gate met on the way, or None for either
        net = inst.findITerm("CLK").getNet()
        gate = None
        for _ in range(64):
            if net is None:
                return None, gate
            if net.getId() not in self.drivers:
                self.drivers[net.getId()] = driver(net)
            source = self.drivers[net.getId()]
            if source is None:
                return None, gate
            if isinstance(source, odb.dbBTerm):
                return source.getName(), gate
            inst = source.getInst()
            if gate is None and inst.getMaster().getName().startswith("ICG"):
                gate = inst
            clock_input = inst.findITerm("CLK") or inst.findITerm("A")
            if clock_input is None:
                return None, gate
            net = clock_input.getNet()
        return None, gate

    def port(self, inst):
        return self.sources(inst)[0]
