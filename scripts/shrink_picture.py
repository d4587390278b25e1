#!/usr/bin/env python3
"""Shrink a layout picture for the README."""
import sys

from PIL import Image

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 360

# Scale to the width, keeping the aspect ratio
image = Image.open(source).convert("RGB")
height = round(image.height * width / image.width)
image = image.resize((width, height), Image.LANCZOS)
image = image.quantize(colors=64)
image.save(target, optimize=True)
print(f"picture: {source} -> {target} ({width} x {height})")
