use crate::geom::Rect;

// One pass of the deck's stepped density call. Windows are centred on a grid of step
// cells whose lower-left cell starts at the origin, and a call with a single cell in
// both axes returns nothing in the checked tool release, so it adds no window here either.
fn pass(origin_x: i64, origin_y: i64, count_x: i64, count_y: i64, size: i64, step: i64, out: &mut Vec<Rect>) {
    if count_x == 1 && count_y == 1 {
        return;
    }
    let border = size - step;
    for i in 0..count_x {
        for j in 0..count_y {
            // twice the coordinates keeps the half border exact
            let x1 = 2 * (origin_x + i * step) - border;
            let y1 = 2 * (origin_y + j * step) - border;
            if x1 % 2 != 0 || y1 % 2 != 0 {
                // odd border leaves the window off the DBU grid, and such a window never lies inside the die
                continue;
            }
            out.push(Rect::new(x1 / 2, y1 / 2, x1 / 2 + size, y1 / 2 + size));
        }
    }
}

/// windows of the kit deck's with_density_backup for a chip box, sorted and unique
pub fn deck_windows(chip: &Rect, size: i64, step: i64) -> Vec<Rect> {
    let width = chip.width();
    let height = chip.height();
    let shift = (size - step) / 2;
    let base_x = chip.x1 + if width >= size { shift } else { 0 };
    let base_y = chip.y1 + if height >= size { shift } else { 0 };
    let count_x = (1 + (width - size).div_euclid(step)).max(1);
    let count_y = (1 + (height - size).div_euclid(step)).max(1);

    let mut windows = Vec::new();
    pass(base_x, base_y, count_x, count_y, size, step, &mut windows);

    let need_top = height > size + (count_y - 1) * step;
    let need_right = width > size + (count_x - 1) * step;
    let top_y = base_y + (height - size).max(0);
    let right_x = base_x + (width - size).max(0);
    if need_top {
        pass(base_x, top_y, count_x.max(2), 1, size, step, &mut windows);
    }
    if need_right {
        pass(right_x, base_y, 1, count_y.max(2), size, step, &mut windows);
    }
    if (need_top && width > size) || (need_right && height > size) {
        pass(right_x, top_y, 1, 2, size, step, &mut windows);
    }

    windows.retain(|w| chip.contains(w));
    windows.sort();
    windows.dedup();
    windows
}

#[cfg(test)]
mod tests {
    use super::*;

    fn um(r: &Rect) -> (i64, i64, i64, i64) {
        (r.x1 / 1000, r.y1 / 1000, r.x2 / 1000, r.y2 / 1000)
    }

    // expected lists were printed by the kit deck's with_density_backup on empty layouts
    #[test]
    fn die_1258_square() {
        let w = deck_windows(&Rect::new(0, 0, 1_258_000, 1_258_000), 800_000, 400_000);
        let got: Vec<_> = w.iter().map(um).collect();
        let mut expected = vec![];
        for x in [0, 400, 458] {
            for y in [0, 400, 458] {
                expected.push((x, y, x + 800, y + 800));
            }
        }
        expected.sort();
        assert_eq!(got, expected);
    }

    #[test]
    fn die_off_origin_with_single_base_cell() {
        let w = deck_windows(&Rect::new(10_000, 20_000, 1_010_000, 920_000), 800_000, 400_000);
        let got: Vec<_> = w.iter().map(um).collect();
        assert_eq!(got, vec![(10, 120, 810, 920), (210, 20, 1010, 820), (210, 120, 1010, 920)]);
    }

    #[test]
    fn small_and_exact_dies_have_none() {
        assert!(deck_windows(&Rect::new(0, 0, 800_000, 800_000), 800_000, 400_000).is_empty());
        assert!(deck_windows(&Rect::new(0, 0, 600_000, 500_000), 800_000, 400_000).is_empty());
    }

    #[test]
    fn tall_narrow_die() {
        let w = deck_windows(&Rect::new(0, 0, 900_000, 2_000_000), 800_000, 400_000);
        let got: Vec<_> = w.iter().map(um).collect();
        let mut expected = vec![];
        for x in [0, 100] {
            for y in [0, 400, 800, 1200] {
                expected.push((x, y, x + 800, y + 800));
            }
        }
        expected.sort();
        assert_eq!(got, expected);
    }

    #[test]
    fn die_1600_lands_on_the_grid() {
        let w = deck_windows(&Rect::new(0, 0, 1_600_000, 1_600_000), 800_000, 400_000);
        assert_eq!(w.len(), 9);
    }
}
