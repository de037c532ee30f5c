# Deliberate test bug: hresetn no longer sets ahb_hreadyout, which then stays unknown.
from pathlib import Path

source = Path("rtl/prach_ahb_regs.sv")
text = source.read_text()
reset = "    if (!hresetn) begin\n      ahb_hreadyout <= 1'b1;\n"
if text.count(reset) != 1:
    raise SystemExit(f"no reset of ahb_hreadyout in {source}")
source.write_text(text.replace(reset, "    if (!hresetn) begin\n"))
