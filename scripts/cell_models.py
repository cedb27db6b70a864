# ============================================================================
# cell_models.py: the kit's cell models for Icarus runs of a netlist
# ============================================================================
# Shared by scripts/scan_shift_sim.py and scripts/four_state_sim.py. Errors
# are raised as RuntimeError for the caller to report.

import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODELS    = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS    = [os.path.join(ROOT, "sim/fakeram_256x128.sv"), os.path.join(ROOT, "sim/fakeregfile_64x64.sv")]
CLOCK_Q   = "0.05"    # ns on every flop output


# The kit ships RVT models only, and other flavours differ by name alone.
# Every flop output gets a small clock-to-output, so a flop behind a clock
# gate or buffer samples its neighbour's old value.
def write_models(work):
    sources = sorted(f for f in os.listdir(MODELS) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", f))
    if not sources:
        raise RuntimeError(f"no cell models in {MODELS}")
    primitives_written = False
    paths = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            with open(os.path.join(MODELS, source)) as stream:
                text = stream.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #{CLOCK_Q} (\1, \2);", text)
            if primitives_written:
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
            primitives_written = primitives_written or "primitive" in text
            path = os.path.join(work, source.replace("_RVT_", f"_{flavour}_"))
            with open(path, "w") as stream:
                stream.write(text)
            paths.append(path)
    return paths


def write_stubs(work, netlist_text, model_paths):
    defined = set()
    for path in model_paths + MACROS:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.MULTILINE))
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist_text, re.MULTILINE)) - {"module"}
    stubs = []
    for cell in sorted(used - defined):
        if not re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", cell):
            raise RuntimeError(f"no model for cell {cell}")
        stubs.append(f"module {cell};\nendmodule\n")
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as stream:
        stream.writelines(stubs)
    return path
