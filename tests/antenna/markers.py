"""List the markers of a KLayout report database, one line each.

Prints 'rule NAME COUNT' for every category of the report, then
'marker RULE X Y RATIO' with the centre of each marker's first shape in
microns and the cumulative ratio that the rule judged, or '-' for a rule
without one.
Stops with an error on a value that it cannot read, so that a marker is never
lost.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r'-?[0-9.]+(?:e-?[0-9]+)?'

# the deck's name for the cumulative ratio of each layer's rules
METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
METAL_KEYS = ['m1_ratio', 'sum_m1_m2', 'sum_m1_m3', 'sum_m1_m4', 'sum_m1_m5', 'sum_m1_tm1', 'sum_m1_tm2']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
VIA_KEYS = ['sum_v1', 'sum_v1_v2', 'sum_v1_v3', 'sum_v1_v4', 'sum_v1_tv1', 'sum_v1_tv2']
RATIO_KEYS = {f'Ant.{rule}_{layer}': key
              for rules, layers, keys in ((('b', 'e'), METALS, METAL_KEYS), (('d', 'f'), VIAS, VIA_KEYS))
              for rule in rules for layer, key in zip(layers, keys)}


def category_names(node, prefix=''):
    """Yield the full name of every category, sub-categories included."""
    for category in node.findall('category'):
        name = prefix + category.findtext('name', '').strip("'")
        yield name
        children = category.find('categories')
        if children is not None:
            yield from category_names(children, name + '.')


def centre(text):
    """Centre of the bounding box of the points in a shape value."""
    kind, _, body = text.partition(':')
    points = [(float(x), float(y)) for x, y in re.findall(rf'({NUMBER}),({NUMBER})', body)]
    if kind.strip() not in ('polygon', 'box', 'edge', 'edge-pair', 'path') or not points:
        raise ValueError(f'unreadable marker value: {text[:80]}')
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != 'report-database':
        raise ValueError(f'{path} is not a report database')
    categories = root.find('categories')
    counts = {name: 0 for name in category_names(categories)} if categories is not None else {}
    markers = []
    items = root.find('items')
    for item in (items if items is not None else []):
        rule = item.findtext('category', '').strip("'")
        if rule not in counts:
            raise ValueError(f'marker of an unknown rule {rule}')
        values = item.find('values')
        shapes = [value.text for value in (values if values is not None else [])
                  if value.text and value.text.split(':')[0].strip() in ('polygon', 'box', 'edge', 'edge-pair', 'path')]
        if not shapes:
            raise ValueError(f'marker of {rule} without a shape')
        ratio = '-'
        if rule in RATIO_KEYS:
            found = [value.text for value in values
                     if value.text and value.text.startswith(f'[#{RATIO_KEYS[rule]}] float:')]
            if len(found) != 1:
                raise ValueError(f'marker of {rule} without its ratio {RATIO_KEYS[rule]}')
            ratio = f"{float(found[0].split(':')[1]):.1f}"
        counts[rule] += 1
        markers.append((rule, *centre(shapes[0]), ratio))
    for rule, count in counts.items():
        print(f'rule {rule} {count}')
    for rule, x, y, ratio in markers:
        print(f'marker {rule} {x:.3f} {y:.3f} {ratio}')


if __name__ == '__main__':
    main(sys.argv[1])
