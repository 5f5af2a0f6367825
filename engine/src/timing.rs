use crate::feedback::net_scales;
use crate::snapshot::{NetUse, Snapshot};

#[derive(Clone, Debug)]
pub struct NetBudget {
    pub setup: f64,
    pub hold: f64,
    pub used_setup: f64,
    pub used_hold: f64,
    pub capture_hold: f64,
    pub used_capture: f64,
    pub drive_slow: f64,
    pub drive_fast: f64,
    pub wire_r: f64,
    pub wire_c: f64,
    pub cap_room: f64,
    pub slew_room: f64,
    pub used_c: f64,
    pub cut_back: bool,
}

pub struct Timing {
    pub nets: Vec<NetBudget>,
    pub guard: f64,
    pub clock: Vec<bool>,
}

pub const UNLIMITED: f64 = f64::INFINITY;

// fill capacitance is estimated at the slow corner, and the fast corner's extraction is this much smaller
const FAST_CAPACITANCE: f64 = 0.88 / 1.12;

impl Timing {
    pub fn new(snap: &Snapshot, factors: &[(usize, f64)]) -> Timing {
        let guard = snap.guard.unwrap_or(0.0);

        // drivers
        let mut worst_slow: f64 = 0.0;
        let mut worst_fast: f64 = 0.0;
        for master in &snap.masters {
            for (slow, fast) in master.drive.values() {
                worst_slow = worst_slow.max(*slow);
                worst_fast = worst_fast.max(*fast);
            }
        }
        let mut drive: Vec<Option<(f64, f64)>> = vec![None; snap.nets.len()];
        for iterm in &snap.iterms {
            let master = &snap.masters[snap.insts[iterm.inst].master];
            if let Some(r) = master.drive.get(&iterm.pin) {
                let entry = drive[iterm.net].get_or_insert(*r);
                entry.0 = entry.0.max(r.0);
                entry.1 = entry.1.max(r.1);
            }
        }

        let mut nets: Vec<NetBudget> = snap
            .nets
            .iter()
            .enumerate()
            .map(|(index, net)| {
                // a net without a known driver is charged with the weakest driver of the library
                let (drive_slow, drive_fast) = drive[index].unwrap_or((worst_slow, worst_fast));
                let (setup, hold, wire_r, wire_c, cap_room, slew_room) = match &net.timing {
                    Some(t) => ((t.setup - guard).max(0.0), (t.hold - guard).max(0.0), t.wire_r, t.wire_c, t.cap_slack.max(0.0), t.slew_slack.max(0.0)),
                    None => (UNLIMITED, UNLIMITED, 0.0, 0.0, UNLIMITED, UNLIMITED),
                };
                NetBudget {
                    setup,
                    hold,
                    used_setup: 0.0,
                    used_hold: 0.0,
                    capture_hold: UNLIMITED,
                    used_capture: 0.0,
                    drive_slow,
                    drive_fast,
                    wire_r,
                    wire_c,
                    cap_room,
                    slew_room,
                    used_c: 0.0,
                    cut_back: false,
                }
            })
            .collect();

        // path shares, a clock path's hold going to the capture-hold budget
        let data = snap.paths.iter().map(|p| (p.slack, p.setup, false, &p.nets));
        let clocks = snap.clock_paths.iter().map(|p| (p.slack, p.setup, true, &p.nets));
        for (slack, setup, clock, path_nets) in data.chain(clocks) {
            let budget = (slack - guard).max(0.0);
            let weight: f64 = path_nets.iter().map(|&n| nets[n].wire_c + 1.0).sum();
            for &n in path_nets {
                let share = budget * (nets[n].wire_c + 1.0) / weight;
                let field = match (setup, clock) {
                    (true, _) => &mut nets[n].setup,
                    (false, false) => &mut nets[n].hold,
                    (false, true) => &mut nets[n].capture_hold,
                };
                *field = field.min(share);
            }
        }

        // a net that verify failed on slew or capacitance is scaled there too
        for (net, scale) in net_scales(nets.len(), factors).into_iter().enumerate() {
            nets[net].setup *= scale;
            nets[net].hold *= scale;
            if nets[net].capture_hold.is_finite() {
                nets[net].capture_hold *= scale;
            }
            nets[net].slew_room *= scale;
            nets[net].cap_room *= scale;
        }

        let clock = snap.nets.iter().map(|n| n.net_use == NetUse::Clock).collect();
        Timing { nets, guard, clock }
    }

    pub fn setup_delay(&self, net: usize, added_c: f64) -> f64 {
        let b = &self.nets[net];
        b.drive_slow * added_c + b.wire_r * added_c / 2.0 * 1e-3
    }

    /// later clock at the sinks below a clock net, at the fast corner
    pub fn capture_delay(&self, net: usize, added_c: f64) -> f64 {
        let b = &self.nets[net];
        let c = added_c * FAST_CAPACITANCE;
        b.drive_fast * c + b.wire_r * c / 2.0 * 1e-3
    }

    // the slew of a driven RC node moves by about twice its delay, so twice the delay is held against slew slack
    // a via swap's setup gain is an estimate, so added load never spends it
    fn fits(&self, net: usize, c: f64) -> bool {
        let b = &self.nets[net];
        let d = self.setup_delay(net, c);
        d <= b.setup - b.used_setup.max(0.0) + 1e-12
            && b.used_c + c <= b.cap_room + 1e-12
            && 2.0 * (b.used_setup.max(0.0) + d) <= b.slew_room + 1e-12
            && self.capture_delay(net, c) <= b.capture_hold - b.used_capture + 1e-12
    }

    /// charge added capacitance (fF) on several nets, all or nothing
    pub fn charge(&mut self, loads: &[(usize, f64)]) -> bool {
        for &(net, c) in loads {
            if !self.fits(net, c) {
                self.nets[net].cut_back = true;
                return false;
            }
        }
        for &(net, c) in loads {
            let d = self.setup_delay(net, c);
            let capture = self.capture_delay(net, c);
            self.nets[net].used_c += c;
            self.nets[net].used_setup += d;
            self.nets[net].used_capture += capture;
        }
        true
    }

    /// via swap: added capacitance and a change of wire resistance (ohm, negative for a gain)
    pub fn charge_swap(&mut self, net: usize, added_c: f64, delta_r: f64) -> bool {
        let b = &self.nets[net];
        let c = b.wire_c + added_c;
        let slow = b.drive_slow * added_c + (b.wire_r * added_c / 2.0 + delta_r * c / 2.0) * 1e-3;
        let fast = b.drive_fast * added_c + (b.wire_r * added_c / 2.0 + delta_r * c / 2.0) * 1e-3;
        if (slow > 0.0 && slow > b.setup - b.used_setup + 1e-12) || b.used_c + added_c > b.cap_room + 1e-12 {
            self.nets[net].cut_back = true;
            return false;
        }

        // the pads' load slows the driver's edge whatever the cut resistance gains, so it is held against slew
        // slack like any added load
        if added_c > 0.0 && 2.0 * (b.used_setup.max(0.0) + self.setup_delay(net, added_c)) > b.slew_room + 1e-12 {
            self.nets[net].cut_back = true;
            return false;
        }
        if fast < 0.0 && -fast > b.hold - b.used_hold + 1e-12 {
            self.nets[net].cut_back = true;
            return false;
        }
        let b = &mut self.nets[net];
        b.used_c += added_c;
        b.used_setup += slow;
        if fast < 0.0 {
            b.used_hold += -fast;
        }
        true
    }

    pub fn small_budget(&self, net: usize, threshold: f64) -> bool {
        self.clock[net] || self.nets[net].setup < threshold
    }
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::snapshot::parse;

    const SNAP: &str = "burnish-snapshot 1
design t
units 1000
grid 5
die 0 0 10000 10000
net a signal -
net b signal -
net c signal -
guard 5
net_timing a 100 50 100 10 100 1
net_timing b 100 50 100 10 100 3
net_timing c 100 50 100 10 100 0
path e1 setup 15 a b
path e2 setup 3 c
";

    #[test]
    fn path_budget_is_shared_by_capacitance() {
        let snap = parse("t", SNAP).unwrap();
        let timing = Timing::new(&snap, &[]);
        assert!((timing.nets[0].setup - 10.0 * 2.0 / 6.0).abs() < 1e-9);
        assert!((timing.nets[1].setup - 10.0 * 4.0 / 6.0).abs() < 1e-9);
        assert_eq!(timing.nets[2].setup, 0.0);
        let scaled = Timing::new(&snap, &[(1, 0.5)]);
        assert!((scaled.nets[1].setup - 10.0 * 2.0 / 6.0).abs() < 1e-9);
    }

    #[test]
    fn charge_refuses_past_the_budget() {
        let snap = parse("t", SNAP).unwrap();
        let mut timing = Timing::new(&snap, &[]);
        timing.nets[0].drive_slow = 1.0;
        assert!(timing.charge(&[(0, 3.0)]));
        assert!(!timing.charge(&[(0, 1.0)]));
        assert!(timing.nets[0].cut_back);
    }

    const CLOCKS: &str = "burnish-snapshot 1
design t
units 1000
grid 5
die 0 0 10000 10000
net clk clock -
net leaf clock -
net other clock -
guard 5
net_timing clk 100 50 100 10 100 1
net_timing leaf 100 50 100 10 100 3
clock_path r1/CLK hold 25 clk leaf
clock_path r2/CLK hold 9 clk
clock_path r1/CLK setup 11 clk leaf
";

    #[test]
    fn capture_hold_takes_the_least_share() {
        let snap = parse("t", CLOCKS).unwrap();
        let timing = Timing::new(&snap, &[]);
        assert!((timing.nets[0].capture_hold - 4.0).abs() < 1e-9);
        assert!((timing.nets[1].capture_hold - 20.0 * 4.0 / 6.0).abs() < 1e-9);
        assert_eq!(timing.nets[2].capture_hold, UNLIMITED);
        assert!((timing.nets[0].setup - 6.0 * 2.0 / 6.0).abs() < 1e-9);
        let scaled = Timing::new(&snap, &[(0, 0.5), (2, 0.5)]);
        assert!((scaled.nets[0].capture_hold - 2.0).abs() < 1e-9);
        assert_eq!(scaled.nets[2].capture_hold, UNLIMITED);
    }

    #[test]
    fn clock_fill_is_refused_on_capture_hold() {
        let snap = parse("t", CLOCKS).unwrap();
        let mut timing = Timing::new(&snap, &[]);
        timing.nets[0].setup = UNLIMITED;
        timing.nets[0].drive_slow = 1.0;
        timing.nets[0].drive_fast = 1.12 / 0.88;
        assert!((timing.capture_delay(0, 1.0) - 1.0 - 0.05 * 0.88 / 1.12).abs() < 1e-9);
        assert!(timing.charge(&[(0, 3.0)]));
        assert!(!timing.charge(&[(0, 1.0)]));
        assert!(timing.nets[0].cut_back);
    }
}
