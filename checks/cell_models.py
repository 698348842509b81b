# ASAP7 cell models for the Vt flavours that a netlist uses, made from the kit's RVT models
import os
import re

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def flavours(netlists):
    found = set()
    for path in netlists:
        with open(path) as netlist:
            found.update(re.findall(r"_ASAP7_75t_(\w+)\s", netlist.read()))
    return sorted(found)


def write_models(netlists, folder):
    # The kit models only RVT, and the flavours differ in Vt alone, so each flavour gets a renamed copy.
    # Flop and latch outputs get 50 ps, because with zero-delay models a clock branch that is a few
    # buffers deeper than its neighbour can see their new data at the same edge.
    stdcell = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for flavour in flavours(netlists):
        for name in KIT_FILES:
            with open(os.path.join(stdcell, name)) as kit:
                text = kit.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.05 (\2, ", text, flags=re.M)
            path = os.path.join(folder, f"{flavour}_{name}")
            with open(path, "w") as out:
                out.write(text)
            paths.append(path)
    return paths
