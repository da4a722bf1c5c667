# Crop of r12's wrapped M4 edges over the placed cells, as a PNG
import zlib, struct
exec(open('guides.py').read())
X0, Y0, X1, Y1 = 44000, 30000, 63000, 52000
SCALE = 0.05  # pixels per dbu (20 nm a pixel)
W, H = int((X1 - X0) * SCALE), int((Y1 - Y0) * SCALE)
img = [[(255, 255, 255)] * W for _ in range(H)]

def px(x, y):
    return int((x - X0) * SCALE), int((Y1 - y) * SCALE)

def rect(x1, y1, x2, y2, color, fill=False, width=1):
    a, b = px(x1, y2); c, d = px(x2, y1)
    a, c = max(a, 0), min(c, W - 1); b, d = max(b, 0), min(d, H - 1)
    if a > c or b > d: return
    for yy in range(b, d + 1):
        for xx in range(a, c + 1):
            if fill or yy - b < width or d - yy < width or xx - a < width or c - xx < width:
                img[yy][xx] = color

cts = set(l.strip().replace('\\', '') for l in open('cts_names.txt'))
net_cells = {'rebuffer4257', 'place2296', '_26344_'}
cells = []
for l in open('instinfo.txt'):
    name, master, x1, y1, x2, y2 = l.split()
    cells.append((name.replace('\\', ''), master, int(x1), int(y1), int(x2), int(y2)))
for name, master, x1, y1, x2, y2 in cells:
    if master.startswith('fakeregfile'):
        rect(x1, y1, x2, y2, (200, 235, 200), fill=True)
        rect(x1, y1, x2, y2, (0, 120, 0), width=2)
for name, master, x1, y1, x2, y2 in cells:
    if master.startswith('fakeregfile'): continue
    rect(x1, y1, x2, y2, (170, 170, 170))
for name, master, x1, y1, x2, y2 in cells:
    if name in cts: continue
    color = (220, 0, 0) if name.startswith('hold') else (255, 140, 0)
    rect(x1, y1, x2, y2, color, fill=True)
for name, master, x1, y1, x2, y2 in cells:
    if name in net_cells:
        rect(x1, y1, x2, y2, (0, 0, 230), fill=True)
# first-route M4 guide of net4253 and the wrapped edges
first = load('repro_gdb4/first.guide')
for (x1, y1, x2, y2, l) in first['net4253']:
    if l == 'M4':
        rect(x1, y1, x2, y2, (0, 0, 230), width=2)
rect(51300, 45030, 55860, 45600, (230, 0, 230), width=4)

raw = b''.join(b'\x00' + bytes(c for p in row for c in p) for row in img)
def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', W, H, 8, 2, 0, 0, 0)) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
open('../../r12_congestion_crop.png', 'wb').write(png)
print(W, H)
