"""Strip IR map"""
import csv, sys, zlib, struct
import numpy as np

# The pictures runs/ir_strip_before.png and runs/ir_strip_after.png are written by this script from
# a sign-off run's ir/VDD.voltage.csv and ir/VSS.voltage.csv.
# usage: ir_map.py OUT.png TITLE VDD.voltage.csv VSS.voltage.csv [full scale mV]
out, title, vdd_csv, vss_csv = sys.argv[1:5]
scale_mv = float(sys.argv[5]) if len(sys.argv) > 5 else 30.0
x_size, y_low, y_high, zoom = 400.5, 0.0, 45.0, 3
memories = [(155.196, 2.16, 163.556, 30.16), (148.878, 30.24, 163.508, 36.24), (236.088, 2.16, 244.448, 30.16)]

def drop_map(path, supply):
    width, height = int(x_size), int(y_high - y_low)
    drop = np.full((height, width), np.nan)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row['X location']), float(row['Y location'])
            if not (y_low <= y < y_high and 0 <= x < x_size):
                continue
            value = abs(supply - float(row['Voltage'])) * 1000
            i, j = height - 1 - int(y - y_low), min(int(x), width - 1)
            if np.isnan(drop[i, j]) or value > drop[i, j]:
                drop[i, j] = value
    # Paint each memory with the drop at its supply pins
    for x0, y0, x1, y1 in memories:
        top, bottom = height - 1 - int(y1 - y_low), height - 1 - int(y0 - y_low)
        block = drop[top:bottom + 1, int(x0):int(x1) + 1]
        drop[top:bottom + 1, int(x0):int(x1) + 1] = np.nanmax(block)
    return drop

def colour(drop):
    t = np.clip(drop / scale_mv, 0, 1)
    stops = np.array([[48, 18, 59], [40, 120, 240], [30, 210, 200], [120, 250, 80], [250, 200, 40], [220, 50, 20], [122, 4, 3]])
    position = np.nan_to_num(t) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    rgb = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    rgb[np.isnan(drop)] = [25, 25, 25]
    return rgb.astype(np.uint8)

def outline(rgb):
    height = rgb.shape[0]
    for x0, y0, x1, y1 in memories:
        top, bottom = height - 1 - int(y1 - y_low), height - 1 - int(y0 - y_low)
        rgb[top:bottom + 1, [int(x0), int(x1)]] = 255
        rgb[[top, bottom], int(x0):int(x1) + 1] = 255
    return rgb

panels = []
for path, supply in ((vdd_csv, 0.7), (vss_csv, 0.0)):
    drop = drop_map(path, supply)
    print(f'ir map: {path} worst {np.nanmax(drop):.2f} mV in the strip')
    panels.append(outline(colour(drop)))
    panels.append(np.full((2, panels[-1].shape[1], 3), 255, np.uint8))
legend = colour(np.tile(np.linspace(0, scale_mv, panels[0].shape[1]), (6, 1)))
image = np.concatenate(panels + [legend]).repeat(zoom, 0).repeat(zoom, 1)

def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))
raw = b''.join(b'\x00' + row.tobytes() for row in image)
text = f'{title}; VDD above VSS; colour 0 to {scale_mv:g} mV; memories outlined'.encode()
with open(out, 'wb') as handle:
    handle.write(b'\x89PNG\r\n\x1a\n')
    handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    handle.write(chunk(b'tEXt', b'Title\x00' + text))
    handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    handle.write(chunk(b'IEND', b''))
print(f'ir map: wrote {out}, {image.shape[1]} x {image.shape[0]}')
