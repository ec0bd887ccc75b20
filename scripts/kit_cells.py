import re

FLAVOURS = ("R", "L", "SL")

# the kit's RVT models, renamed for the other threshold flavours; dff.v is
# left out, because it redefines three flops of the SEQ file
SOURCES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)

# Every cell model has zero delay, so a flop behind clock buffers or a clock
# gate sees its edge some delta cycles after the flop that feeds it, and
# behind a deep tree Icarus clocks in the new value. A 10 ps delay on every
# flop and latch output keeps the old one.
OUTPUT_DELAY = re.compile(r"\bbuf \((QN?), ")


def write_models(kit, path):
    text = []
    for name in SOURCES:
        source = (kit / name).read_text()
        if "_SEQ_" in name:
            source, count = OUTPUT_DELAY.subn(r"buf #(0.01) (\1, ", source)
            if count == 0:
                raise ValueError(f"no flop outputs found in {kit / name}")
        for flavour in FLAVOURS:
            text.append(f"// {name}, {flavour} flavour\n")
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(text))
