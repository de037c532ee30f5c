# Deliberate test bug: the tone generator's tone gate closes one cycle before its drain ends, so the
# twiddle's output stage misses its last update whenever a tone window ends.
from pathlib import Path

generator = Path("rtl/prach_tone_generator.sv")
text = generator.read_text()
drain = "assign tone_enable = ~rst_n | (~idle_hold & (tone_window | tone_delay[1] | tone_delay[2]));"
if text.count(drain) != 1:
    raise SystemExit(f"{generator} does not hold the tone gate's two-cycle drain")
generator.write_text(text.replace(drain, "assign tone_enable = ~rst_n | (~idle_hold & (tone_window | tone_delay[1]));"))
