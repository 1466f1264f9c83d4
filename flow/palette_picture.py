# ============================================================================
# palette_picture.py : layout picture to an 8-bit palette PNG
# ============================================================================

# KLayout runs this with -rd source=FILE -rd target=FILE.
import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read the picture {source}")

palette = image.convertToFormat(pya.QImage.Format_Indexed8)
if not palette.save(target, "PNG"):
    raise RuntimeError(f"cannot write the picture {target}")
