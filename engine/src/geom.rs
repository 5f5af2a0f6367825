#[derive(Clone, Copy, Debug, PartialEq, Eq, PartialOrd, Ord, Hash)]
pub struct Rect {
    pub x1: i64,
    pub y1: i64,
    pub x2: i64,
    pub y2: i64,
}

impl Rect {
    pub fn new(x1: i64, y1: i64, x2: i64, y2: i64) -> Rect {
        Rect { x1, y1, x2, y2 }
    }

    pub fn width(&self) -> i64 {
        self.x2 - self.x1
    }

    pub fn height(&self) -> i64 {
        self.y2 - self.y1
    }

    pub fn area(&self) -> i64 {
        self.width() * self.height()
    }

    pub fn is_valid(&self) -> bool {
        self.x1 < self.x2 && self.y1 < self.y2
    }

    pub fn grow(&self, d: i64) -> Rect {
        Rect::new(self.x1 - d, self.y1 - d, self.x2 + d, self.y2 + d)
    }

    pub fn translate(&self, dx: i64, dy: i64) -> Rect {
        Rect::new(self.x1 + dx, self.y1 + dy, self.x2 + dx, self.y2 + dy)
    }

    pub fn intersection(&self, other: &Rect) -> Option<Rect> {
        let r = Rect::new(
            self.x1.max(other.x1),
            self.y1.max(other.y1),
            self.x2.min(other.x2),
            self.y2.min(other.y2),
        );
        if r.is_valid() {
            Some(r)
        } else {
            None
        }
    }

    /// strict overlap of interiors
    pub fn overlaps(&self, other: &Rect) -> bool {
        self.x1 < other.x2 && other.x1 < self.x2 && self.y1 < other.y2 && other.y1 < self.y2
    }

    /// overlap or shared edge or corner
    pub fn touches(&self, other: &Rect) -> bool {
        self.x1 <= other.x2 && other.x1 <= self.x2 && self.y1 <= other.y2 && other.y1 <= self.y2
    }

    pub fn contains(&self, other: &Rect) -> bool {
        self.x1 <= other.x1 && self.y1 <= other.y1 && other.x2 <= self.x2 && other.y2 <= self.y2
    }

    pub fn contains_point(&self, x: i64, y: i64) -> bool {
        self.x1 <= x && x <= self.x2 && self.y1 <= y && y <= self.y2
    }

    pub fn union(&self, other: &Rect) -> Rect {
        Rect::new(
            self.x1.min(other.x1),
            self.y1.min(other.y1),
            self.x2.max(other.x2),
            self.y2.max(other.y2),
        )
    }

    /// gaps along x and y, zero where the projections overlap
    pub fn gaps(&self, other: &Rect) -> (i64, i64) {
        let dx = (other.x1 - self.x2).max(self.x1 - other.x2).max(0);
        let dy = (other.y1 - self.y2).max(self.y1 - other.y2).max(0);
        (dx, dy)
    }

    /// euclidean edge-to-edge distance, rounded up
    pub fn distance(&self, other: &Rect) -> i64 {
        let (dx, dy) = self.gaps(other);
        if dx == 0 {
            dy
        } else if dy == 0 {
            dx
        } else {
            ((dx * dx + dy * dy) as f64).sqrt().ceil() as i64
        }
    }

    /// edge-to-edge distance below `space`, compared exactly on squares
    pub fn closer_than(&self, other: &Rect, space: i64) -> bool {
        let (dx, dy) = self.gaps(other);
        dx * dx + dy * dy < space * space
    }

    /// the box between two shapes: across each gap, and along each overlap of projections
    pub fn between(&self, other: &Rect) -> Rect {
        let (ax, bx) = (self.x1.max(other.x1), self.x2.min(other.x2));
        let (ay, by) = (self.y1.max(other.y1), self.y2.min(other.y2));
        Rect::new(ax.min(bx), ay.min(by), ax.max(bx), ay.max(by))
    }

    /// parallel run length: overlap of projections on the axis where they do not gap
    pub fn parallel_run(&self, other: &Rect) -> i64 {
        let ox = self.x2.min(other.x2) - self.x1.max(other.x1);
        let oy = self.y2.min(other.y2) - self.y1.max(other.y1);
        ox.max(oy)
    }

    /// every edge moved outward to the grid
    pub fn snap_outward(&self, grid: i64) -> Rect {
        Rect::new(snap_down(self.x1, grid), snap_down(self.y1, grid), snap_up(self.x2, grid), snap_up(self.y2, grid))
    }

    pub fn on_grid(&self, grid: i64) -> bool {
        [self.x1, self.y1, self.x2, self.y2].iter().all(|v| v.rem_euclid(grid) == 0)
    }
}

pub fn snap_up(v: i64, grid: i64) -> i64 {
    v.div_euclid(grid) * grid + if v.rem_euclid(grid) == 0 { 0 } else { grid }
}

pub fn snap_down(v: i64, grid: i64) -> i64 {
    v.div_euclid(grid) * grid
}

/// nearest grid point, halves going down
pub fn snap_nearest(v: i64, grid: i64) -> i64 {
    snap_down(v + (grid - 1) / 2, grid)
}

pub fn transform(rect: &Rect, orient: &str, x: i64, y: i64, width: i64, height: i64) -> Rect {
    // master-relative shape placed by DEF orientation, origin at the lower-left of the placed box
    let (a1, b1, a2, b2) = match orient {
        "N" | "R0" => (rect.x1, rect.y1, rect.x2, rect.y2),
        "S" | "R180" => (width - rect.x2, height - rect.y2, width - rect.x1, height - rect.y1),
        "FN" | "MY" => (width - rect.x2, rect.y1, width - rect.x1, rect.y2),
        "FS" | "MX" => (rect.x1, height - rect.y2, rect.x2, height - rect.y1),
        "W" | "R90" => (height - rect.y2, rect.x1, height - rect.y1, rect.x2),
        "E" | "R270" => (rect.y1, width - rect.x2, rect.y2, width - rect.x1),
        "FW" | "MX90" => (rect.y1, rect.x1, rect.y2, rect.x2),
        "FE" | "MY90" => (height - rect.y2, width - rect.x2, height - rect.y1, width - rect.x1),
        _ => (rect.x1, rect.y1, rect.x2, rect.y2),
    };
    Rect::new(a1 + x, b1 + y, a2 + x, b2 + y)
}

pub fn is_orient(orient: &str) -> bool {
    matches!(
        orient,
        "N" | "S" | "E" | "W" | "FN" | "FS" | "FE" | "FW" | "R0" | "R90" | "R180" | "R270" | "MX" | "MY" | "MX90" | "MY90"
    )
}

pub fn placed_size(orient: &str, width: i64, height: i64) -> (i64, i64) {
    match orient {
        "E" | "W" | "FE" | "FW" | "R90" | "R270" | "MX90" | "MY90" => (height, width),
        _ => (width, height),
    }
}

/// area of the union of rectangles, all clipped to `clip`
/// the parts of `a` outside `hole`
pub fn subtract(a: &Rect, hole: &Rect) -> Vec<Rect> {
    if !a.overlaps(hole) {
        return vec![*a];
    }
    let mut out = Vec::new();
    if hole.x1 > a.x1 {
        out.push(Rect::new(a.x1, a.y1, hole.x1, a.y2));
    }
    if hole.x2 < a.x2 {
        out.push(Rect::new(hole.x2, a.y1, a.x2, a.y2));
    }
    let (x1, x2) = (a.x1.max(hole.x1), a.x2.min(hole.x2));
    if hole.y1 > a.y1 {
        out.push(Rect::new(x1, a.y1, x2, hole.y1));
    }
    if hole.y2 < a.y2 {
        out.push(Rect::new(x1, hole.y2, x2, a.y2));
    }
    out
}

pub fn union_area(rects: &[Rect], clip: &Rect) -> i64 {
    let mut clipped: Vec<Rect> = rects.iter().filter_map(|r| r.intersection(clip)).collect();
    if clipped.is_empty() {
        return 0;
    }
    clipped.sort_unstable();
    let mut ys: Vec<i64> = Vec::with_capacity(clipped.len() * 2);
    for r in &clipped {
        ys.push(r.y1);
        ys.push(r.y2);
    }
    ys.sort_unstable();
    ys.dedup();
    let mut events: Vec<(i64, i32, usize, usize)> = Vec::with_capacity(clipped.len() * 2);
    for r in &clipped {
        let a = ys.binary_search(&r.y1).unwrap();
        let b = ys.binary_search(&r.y2).unwrap();
        events.push((r.x1, 1, a, b));
        events.push((r.x2, -1, a, b));
    }
    events.sort_unstable();
    let mut tree = CoverTree::new(&ys);
    let mut total: i64 = 0;
    let mut last_x = events[0].0;
    for (x, delta, a, b) in events {
        total += tree.covered() * (x - last_x);
        last_x = x;
        tree.update(1, 0, ys.len() - 1, a, b, delta);
    }
    total
}

struct CoverTree<'a> {
    ys: &'a [i64],
    count: Vec<i32>,
    length: Vec<i64>,
}

impl<'a> CoverTree<'a> {
    fn new(ys: &'a [i64]) -> Self {
        let n = ys.len().max(2);
        CoverTree { ys, count: vec![0; 4 * n], length: vec![0; 4 * n] }
    }

    fn covered(&self) -> i64 {
        self.length[1]
    }

    // node covers elementary intervals [lo, hi) in ys index space
    fn update(&mut self, node: usize, lo: usize, hi: usize, a: usize, b: usize, delta: i32) {
        if b <= lo || hi <= a || lo >= hi {
            return;
        }
        if a <= lo && hi <= b {
            self.count[node] += delta;
        } else {
            let mid = (lo + hi) / 2;
            self.update(2 * node, lo, mid, a, b, delta);
            self.update(2 * node + 1, mid, hi, a, b, delta);
        }
        if self.count[node] > 0 {
            self.length[node] = self.ys[hi] - self.ys[lo];
        } else if hi - lo == 1 {
            self.length[node] = 0;
        } else {
            self.length[node] = self.length[2 * node] + self.length[2 * node + 1];
        }
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn snapping_goes_outward() {
        // the Metal2 stub of net19524 on the dropped vector unit
        let stub = Rect::new(696380, 655862, 696825, 656062);
        assert_eq!(stub.snap_outward(5), Rect::new(696380, 655860, 696825, 656065));
        assert!(!stub.on_grid(5) && stub.snap_outward(5).on_grid(5));
        assert_eq!(Rect::new(-7, -5, 3, 5).snap_outward(5), Rect::new(-10, -5, 5, 5));
        assert_eq!((snap_nearest(2, 5), snap_nearest(3, 5), snap_nearest(-3, 5)), (0, 5, -5));
    }

    #[test]
    fn union_of_overlapping_rects() {
        let rects = vec![Rect::new(0, 0, 10, 10), Rect::new(5, 5, 15, 15), Rect::new(20, 0, 30, 1)];
        assert_eq!(union_area(&rects, &Rect::new(0, 0, 100, 100)), 100 + 100 - 25 + 10);
        assert_eq!(union_area(&rects, &Rect::new(0, 0, 5, 5)), 25);
        assert_eq!(union_area(&[], &Rect::new(0, 0, 5, 5)), 0);
    }

    #[test]
    fn orientations_keep_the_box() {
        let r = Rect::new(1, 2, 3, 5);
        for orient in ["N", "S", "FN", "FS", "E", "W", "FE", "FW"] {
            let (w, h) = placed_size(orient, 10, 20);
            let t = transform(&r, orient, 0, 0, 10, 20);
            assert!(Rect::new(0, 0, w, h).contains(&t), "{orient}");
            assert_eq!(t.area(), r.area());
        }
        assert_eq!(transform(&r, "S", 100, 0, 10, 20), Rect::new(107, 15, 109, 18));
        assert_eq!(transform(&r, "FN", 0, 0, 10, 20), Rect::new(7, 2, 9, 5));
    }

    #[test]
    fn distance_and_run() {
        let a = Rect::new(0, 0, 10, 2);
        let b = Rect::new(4, 5, 20, 7);
        assert_eq!(a.gaps(&b), (0, 3));
        assert_eq!(a.distance(&b), 3);
        assert_eq!(a.parallel_run(&b), 6);
        assert_eq!(a.between(&b), Rect::new(4, 2, 10, 5));
    }

    #[test]
    fn diagonal_distance_is_not_rounded() {
        // 115 and 175 apart make 209.4, which is closer than 210
        let a = Rect::new(0, 0, 100, 100);
        let b = Rect::new(215, 275, 400, 400);
        assert!(a.closer_than(&b, 210));
        assert!(!a.closer_than(&b, 209));
        assert_eq!(a.between(&b), Rect::new(100, 100, 215, 275));
    }
}
